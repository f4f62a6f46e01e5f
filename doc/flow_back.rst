Partition back end
==================

The channel partition ``rld_channel`` is taken from its placed database
(``build/rld_channel/4_place.odb``) to a routed, filled and extracted layout,
its GDS, and the abstract and timing models that the top level places four
times. Each stage is one OpenROAD script in ``flow/rld_channel/`` that reads
the previous stage's database and writes its own, as in the front end
described in ``doc/flow.rst``.

Stages
------

================ ======================== ================================== ==========================================
stage            script                   writes                             does
================ ======================== ================================== ==========================================
clock tree       ``cts.tcl``              ``5_1_cts.odb``                    trunk, local trees, SRAM clock pins,
                                                                             region and branch padding, setup and
                                                                             hold repair
global route     ``global_route.tcl``     ``5_2_global_route.odb``           global route, slew and setup repair on
                                                                             its parasitics
detailed route   ``detail_route.tcl``     ``5_2_route.odb``                  detailed route on 12 threads
fill             ``finish.tcl``           ``5_3_fill.odb``, ``.spef``        fill, extraction, timing reports
hold ECO         ``eco.tcl``              ``6_1_eco_func.odb``,              trunk balance by Vt steps (func), hold
                                          ``6_2_eco_shift.odb``              repair on the extracted top, one session
                                                                             for each mode, incremental route, fill
                                                                             and extraction again
slew ECO         ``eco_electrical.tcl``   ``6_3_eco_electrical.odb``         slew repair with the scan nets free,
                                                                             setup repair at SS, incremental route,
                                                                             fill and extraction
last hold ECO    ``eco_hold.tcl``         ``6_4_eco_hold.odb``               clock trim with the FF spread at 15 ps,
                                                                             functional hold at SS and FF on the
                                                                             electrical ECO's extracted result
shift hold ECO   ``setup_guard.tcl``,     ``6_5_eco_shift_hold.odb``         shift hold at FF once more, after the
                 ``eco_shift_hold.tcl``,                                     two trims, within limits from the
                 ``setup_check.tcl``                                         functional setup at SS; repeater on the
                                                                             ``ring_clk`` pin's net; functional setup
                                                                             at SS of the result, and the stage again
                                                                             with the endpoints below 0 ps held
final            ``finish.tcl``           ``6_final.odb``, ``.def``, ``.v``, final database, extraction, final timing
                                          ``.spef``                          reports
stream-out       ``gds.py``               ``6_final.gds``                    DEF to GDS with the kit's cells and the
                                                                             partition's GDS
================ ======================== ================================== ==========================================

``ROUTE_THREADS`` (default 12) sets the detailed router's threads and is
recorded in its stamp. The other stages use ``THREADS`` (default 4).

The top's placement runs on the placed partition's views, and every stage
from the tree on on its routed views; the stamps of those stages depend on
the routed views through ``top-back-inputs``. Without that dependency a
parallel make from an empty build folder reached the tree's stamp while the
partition was still being routed and stopped on the missing view.

Clock trunk
-----------

``core_clk`` enters at the middle of the north edge and passes
``u_core_clk_mux``, whose clock cell is swapped to the LVT ``AO22x2`` and
placed in the top row under the pin. The script finds the ten regional
gates of the top by query (``ICG*`` masters named ``*/u_icg``) and the four
partitions by their ``core_clk`` pins. Each gate is swapped to the kit's
``ICGx5`` in LVT and moved to the centroid of its registers, with its enable
register in the row below and the cell that drives ``ENA`` in the row
above. Left where the placer had put it, that cell once drove 34 fF and made
the enable path 485 ps long. The ring clock mux's select inverter is placed
beside its clock cell.

The buffers on the net from the ``scan_clk`` port to the root muxes, which
repair puts there in placement, become ``INVx13`` of their flavour in pairs
from the chain's end (the port buffer stays where their number is odd), so
that the scan clock's falling edge lags its rising one by about as much at
FF as at SS; the partitions' lockup latches open on that edge
(doc/integration.rst, Views; runs/llanidloes_rld_scan_clock.rst). The step
stops the stage where the chain holds fewer than two buffers to turn.

The trunk is a star of placed, fixed SLVT buffers.

==================== ============================ ==============================================
stage                cell                         position
==================== ============================ ==============================================
root                 ``BUFx16f`` (SLVT)           under the ``core_clk`` pin
spine                one net                      down the trunk gap to the strip
centre               ``BUFx16f`` (SLVT)           middle of the strip
branch               ``BUFx16f``, ``BUFx24``      middle of the strip, one for each gate and
                     beyond 150 um (SLVT)         partition pin, each driving a single wire
partition tap        ``BUFx12f`` (SLVT)           at each partition's ``core_clk`` pin
==================== ============================ ==============================================

Every path from the root passes the same buffers, so the branches differ
only in their wire. The sequencer's gate stands in the trunk gap and takes
a branch like the others; hung on the spine, it needed four delay cells,
whose delay falls faster from SS to FF than the other paths', and at FF it
stood 14 ps ahead of every other endpoint. A partition's branch ends in a buffer at its pin because the
timer estimates a net into a macro's pin as a signal wire, at five times
the trunk's resistance per micron. The ungated ``core_clk`` registers
(reset synchronizer and distribution, gate control, the ring master's
request synchronizer) get a ``BUFx4`` tap of their own at their centroid.
Clock wires are estimated at what the extracted branches of the routed top
gave (13.2 ohm/um and 0.167 fF/um on branches of 192 and 227 um, SPEF of
``5_3_fill`` in runs/llanidloes_rld_closure.rst). The earlier figure, half
of M6's resistance per micron, read the long branches 25 to 31 ps early.

Balance is by delay cells ahead of each endpoint. The target is the latest
arrival at a gate input before balance. The partition counts from its own
gate, which stands 4 ps behind its pin. Endpoints get LVT ``BUFx2`` cells
in a first guess, then in up to six legalized rounds one more or one fewer,
and the last one moves a step along SLVT, LVT and RVT (some 6 to 12 ps
apart) where 6 ps or more are missing or to spare. No register stands on a
remote branch of another region's gate: the ring master's core side is
placed in the sequencer's column (``global_place.tcl``). The remote-unit
branch of earlier runs stays in the script for a unit that still stands
more than 60 um from its gate's main unit, and its tap then gets a tree of
its own.

Local trees and branches
------------------------

``clock_tree_synthesis -clk_nets`` builds a tree below each gate's output,
below the ungated tap, below any remote tap and for ``ring_clk`` (SLVT
``BUFx12`` and ``BUFx16f``, clusters of 30 sinks within 20 um). The trunk
is left out of the list, so it is not buffered again. The 16 SRAM clock
pins are taken off their bank's net before the tree builder runs, since it
would put them on a macro tree of their own. Afterwards each is joined to
the leaf net of its bank's tree whose driver stands nearest the pin.

A region whose tree takes more than the plan's 150 ps from its gate's
clock input to its mean leaf loses the buffer that the tree builder puts
under the gate, and the gate drives the buffers below it (the solver's,
160.6 ps at placement). A region whose mean leaf latency is more than 15 ps
ahead of the latest region's gets RVT ``BUFx2`` cells after its gate's
output, as many as fit whole in the rest of its lead; rounded up, one such
cell on bank 7 took 50 ps routed and made it the latest region. The ring
clock mux drives a SLVT ``BUFx16f`` beside it, which drives the wire to the
ring tree's roots (from the mux's ``AO22x2`` that wire had 477 ps of slew
at SS).

Each enable register hangs on its gate's input behind an SLVT ``BUFx2`` of
its own, and then behind as many RVT ``BUFx2`` cells (about 26 ps each in a
chain) as fit in the lead of its region's mean leaf latency. Hung straight
on a branch's long wire, the register's pin made the placement estimate of
that net read some 100 ps later. The ungated tap is padded in the same way
to the mean of all gated leaves. The gates' test enables are then repaired
with the scan ports free, since both modes hold them by case analysis and
repair would pass over the one net that reaches all fourteen gates.

Post-tree repair
----------------

The script sets ``::clock_tree_built`` and reads
``constraints/llanidloes_rld.func.sdc`` again, so the port budgets count
from the propagated mean arrival. Setup is repaired at SS and hold at SS
and FF with a margin of 10 ps. The fakeram's 50 ps of hold comes from its
own view. A full setup repair had not finished its first pass after five
minutes, so setup repair is held to the worst paths and four passes. A
database of the tree before repair is written as ``5_1_cts_tree.odb``.

Routing and final database
--------------------------

Signals route on M2 to M7. Only the trunk's nets are routed as clock nets,
on M6 and M7 under a rule of twice the width and spacing
(``trunk_rule``); ``global_route.tcl`` gives every other clock net the
signal type, so the trees below the gates route on the signal layers. M8
and M9 carry only the grid. The layer adjustments are those of the partition (0.5 on M2, 0.3 on
M3, 0.2 above). The global route is written as ``5_2_global_route.odb``
before detailed routing, so that its figures stand even when the detailed
route does not end. Slew, capacitance and setup are repaired on the global
route's parasitics. Hold is not: each hold buffer there reroutes its nets
at once, and on the first routed top a hold pass over 1,769 endpoints had
not ended after an hour.

``finish.tcl`` fills the rows, writes the database, DEF and netlist, and
extracts. It runs twice, on the routed top (``5_3_fill``) and after the hold
ECO (``6_final``), named by ``FINISH_SOURCE`` and ``FINISH_TARGET``.

ECO stages
----------

Five stages edit the routed and extracted top, each in a session of its
own: ``6_1_eco_func`` and ``6_2_eco_shift`` (``eco.tcl``, hold in each
mode; ``MODE=func`` with SS and FF loaded, ``MODE=shift`` at FF, since the
shift SDC cannot be read after the functional one),
``6_3_eco_electrical`` (``eco_electrical.tcl``, slew and capacitance with
the scan nets free, post-gate pads of regions beyond 350 ps, setup at SS),
``6_4_eco_hold`` (``eco_hold.tcl``) and ``6_5_eco_shift_hold``
(``eco_shift_hold.tcl``). In shift, ``SE`` of every regional
gate is held at 0 on the gate's pin, so that OpenSTA times the gated
registers.

The functional stage first balances the trunk on the extracted parasitics
(``trunk_balance.tcl``). Each of the 14 endpoints owns the buffers between
it and the first net that also feeds another endpoint (branch buffer,
delay cells, partition tap). While an endpoint is more than 4 ps ahead of
the trunk's latest arrival at both SS and FF, one of its buffers steps
from SLVT to LVT or from LVT to RVT of the same cell, a round at a time; a
step that puts an endpoint more than 4 ps past that arrival is taken back.
Such a swap keeps the footprint and the pins, so no net is routed again.
The fast corner's figure there is the earliest arrival of the session,
since the timer's pin properties take no corner.

After the trunk balance, the functional stage puts each SRAM's clock pin
behind a SLVT ``BUFx8`` of its own, placed 2 um beside the pin and fed
from the input net of the leaf buffer that drove the pin, and routes the
leaf again without it (``sram_clock_buffers`` in ``eco_common.tcl``). The
tree step hangs each SRAM on its nearest leaf; on the top of e36cbfd the
router took one such leaf along M2 and M3 past its registers to the pin,
and the pin's 25 fF behind about 1 kohm gave those registers 88.6 ps of
slew at TT against 60 (runs/llanidloes_rld_sram_clock.rst). Inserted in
this stage, the buffers are timed on extracted wires by the shift and
electrical stages, which trim the clock and repair setup and hold with
them in place; inserted in the electrical stage instead, whose repairs ran
before the new nets had wires, they left -2.1 to -4.2 ps of hold at FF
into an SRAM address and up to 361.2 ps of insertion at SS.

The electrical stage loads SS and FF and first trims the clock
(``clock_trim.tcl``), on the extracted parasitics before any net changes:
a local search that steps one trunk or region buffer at a time along the
same ladder, on the figures beyond their limits (the trunk spread at SS,
20 ps; the trunk spread at FF, held to 17 ps because the session reads the
earliest arrivals there, which gave 19.6 ps where the clock report gave
21.9 ps; the latest register or SRAM clock pin below each gate at SS,
340 ps, the plan's margin under its 350 ps; the skew between the
partitions' latest flop and the top's earliest register, gated or not, at
SS, 95 ps), and keeps a step only if the sum of the excesses falls. A
region's own delay cells after its gate may step before its trunk buffers,
since they move its registers and not the trunk. The skew takes the
partitions' latest flop as its pin's arrival plus 215.1 ps, the figure of
the partition's own run with its models' clock edge, and moves the latest
partition a step earlier or the earliest region a step later.
Run after the slew repair instead, the trim judged the repaired nets by
estimates, and its figures did not hold on the final database (18.3 ps and
350.0 ps in the session, 25.0 ps and 353.1 ps after). Slew is then
repaired, setup at SS, and hold again at SS and FF with the 5 ps margin of
the hold stages, since the trim moves clock arrivals by a few picoseconds
after the functional hold ECO.

The electrical stage's repairs time a net that the slew repair splits on
the net's old extracted load. On the working build of the fourth clock
attempt a bank register's output fed its logic and, without a wire, the
solver's scan input; the slew repair moved the logic loads behind a new
buffer, the register became faster, and the hold that the load had given
the scan hop (5 ps in the session) read -19.2 ps at FF once routed and
extracted. The last stage therefore repairs functional hold at SS and FF on
the electrical stage's extracted result. It first trims the clock once more
with the FF spread held to 15 ps, since the electrical stage's 16.6 ps read
20.0 ps in the clock report.

The two clock trims after the shift stage move the register whose
arrival is the shift ports' reference (``at_mean_arrival`` in the shift
SDC) and the registers around it, so the last stage repairs shift hold at
FF once more, with the same 5 ps margin. It is the last stage that edits
the top, and its session times the shift SDC alone, where every path has
microseconds of setup. A hold buffer on a port path delays the same path
in the functional mode, where the port budgets leave it little setup at
SS: ``res_ready`` into ``u_result/res_valid`` needs hold in shift at FF
and has little setup at SS. The timer of this OpenROAD cannot hold both
modes in one session (with the two SDCs in modes of their own, the timing
of a port whose input delay has a reference pin stops on a segmentation
fault), so the stage runs in two sessions. The first (``setup_guard.tcl``)
times the functional SDC at SS and FF on the same database and writes
``6_5_eco_shift_hold.guard``: every endpoint whose functional setup at SS
is below 150 ps, with that setup, and the 95th percentile, over the top's
LVT and RVT buffers, of a buffer's late delay at SS over its early delay
at FF, with the SDCs' derates of 1.05 and 0.95. The second
(``eco_shift_hold.tcl``) gives each listed endpoint a max delay that
leaves it, in shift at FF, its functional setup at SS less 5 ps, divided
by that ratio: each is set to 0 first, and the setup it then reads is the
offset for the value that gives the wanted setup. The hold repair puts a
buffer only where the setup it reads stays at 0 or above. That keeps each
buffer's delay at FF, times the ratio, within an endpoint's functional
setup at SS less 5 ps, which is an estimate and not a bound: the ratio is
a 95th percentile (the highest buffer arc on the clean build of d0eeeb3
read 3.87 against 2.81), and the wire that the route lays again is not in
it. So after the route, a third session (``setup_check.tcl``) times the
functional SDC at SS on the stage's own routed and extracted result. Each
endpoint below 0 ps is appended to ``6_5_eco_shift_hold.hold_off`` and the
session ends with exit code 4; the recipe then runs the ECO again from the
same source, and that run sets each listed endpoint's limit to leave it at
most 0.1 ps of setup in shift at FF, so that no hold buffer adds delay on a
path into it. The stage runs at most three times; if the third still
leaves an endpoint below 0 ps, the stage fails with the check's figures,
and no later stage runs. The check stops with an error on a missing
database or parasitics file, and where the worst setup of the paths it
lists differs from the timer's worst. A shift hold miss that a held
endpoint keeps stays in the stage's log and report, for sign-off to
judge: the two modes then ask more of that path than one layout gives.

The same stage puts a SLVT ``BUFx16f`` halfway along the ``ring_clk``
pin's net. The placer leaves the ring clock mux between that pin on the
west edge and the ``scan_clk`` wire from the core clock mux, on that
layout 148 um east of the pin, and the pin's net then carried 42.1 fF of
wire; at SS sign-off read 135 ps of slew at the pin, set by the input's
driving cell, and 384 ps at the mux's input against 320 ps, most of it the
wire's own delay, which a stronger cell at the pin would not shorten. The
flow's slew repair leaves clock nets alone. ``ring_clk`` reaches only the
mux, so the repeater delays every ``ring_clk`` register alike; the ring
ports' budgets follow the tree and the ring crossings are bounded without
clock latency. Moving the mux to the pin instead would change the shift
clock's wires on a routed top.

The functional stage also moves any register that the tree builder hung
beside an inner buffer of a region's tree to the nearest leaf below that
buffer (``stray_registers``), and reroutes both nets.

The shared procedures (``eco_common.tcl``) remove the fillers, open the
global router for incremental use, legalize only the new or resized cells
with a free site on either side of each, destroy the wires of every net
that such a cell touches, route them, fill again and extract for the next
stage. The detailed route runs in steps (``eco_detailed_route``): the
router's first pass in its incremental mode, which keeps the wires that
stand, and then repair steps on the tiles with markers alone, up to 24,
where the stock schedule would run a second and a third pass over every
tile first. A routing violation left after the steps, or a rerouted net
with two pins or more and no wires, stops the stage. Once
the detailed router stopped ten minutes into an ECO route on a flop's
scan-enable pin without an access point (DRT-1231), on a net the ECO had
not touched, beside a new buffer; a second route in the same session then
rerouted the whole top and ended with 177 violations. Now the session lists
such an instance in the stage's ``.access`` file and ends with exit code 3,
and the make recipe runs the stage again from its source, up to four
times; each run destroys the wires of every net of the listed instances as
well, so that the router computes their access anew. The list is removed
before a stage's first run.

The partition's shift-mode hold ECO (``flow/rld_channel/eco.tcl``) keeps a
free site on either side of its new cells and stops and runs again in the
same way, with ``6_1_eco.access`` as its list. On the first layout of the
repaired ring node, its route stopped on the scan input of
``u_ring_node/reg_wdata[14]`` and passed with 0 violations on the second run.

Stream-out
----------

``gds.py`` reads the DEF with the kit's layer map and the LEFs by absolute
path, replaces the cell abstracts with the kit's L and R layouts, and
copies in the partition's tree from its own GDS. The partition's standard
cells map onto the kit's by name, and its own via cells take the prefix
``rld_channel_``, so that none merges with a top cell of the same name.
``fakeram_256x128`` has a LEF and no layout, so it is allowed to stay empty
(``--allow-empty 'fakeram.*'``), as the kit's flow does with
``GDS_ALLOW_EMPTY``. Any other empty cell stops the stage.

Clock report
------------

``scripts/clock_report.py --odb DB [--spef SPEF]`` times the top and the
routed partition in one openroad session for each corner and prints, for
each of the 14 regions and the ungated registers, the trunk arrival at the
gate input, the insertion to flops and SRAM clock pins (earliest and
latest), the skew within the region, and the skew on paths between each
partition and the top registers in the cones of its pins. Partition
latencies come from its routed database and SPEF, timed with the views'
SDC (no driving cell). The share of ``core_clk`` flops behind a regional
gate counts the top and four partitions. The report fails when a section
cannot be produced, for example on a database without a trunk.

Results
-------

The region-guided top (runs/llanidloes_rld_regions.rst) came out of the
clock tree at -16.4 ps of setup at SS with hold met at both corners and
3,980 hold buffers (runs/llanidloes_rld_cts_regions.rst). Its global route
had no overflow and 809 mm of wire, and the detailed route left no
violation after seven iterations, 37 minutes on 12 threads
(runs/llanidloes_rld_route.rst). Extracted before any ECO, it reads -29.0
ps of setup at SS and -1.9 ps of hold at FF. The clock report of the routed
top gives a trunk spread of 19.6 ps at SS, 530 ps of insertion at the
latest top register, 92 ps of skew within the top and at most 40 ps between
top and partitions, and 99.65% of the ``core_clk`` flops behind a regional
gate. Its first whole sign-off is recorded in runs/llanidloes_rld_signoff.rst.

The top rebuilt with the third clock attempt and taken through every ECO
stage (flow of commit e36cbfd, runs/llanidloes_rld_clock_third.rst) reads
setup +17.1 / +113.0 / +148.6 ps and hold +22.5 / +13.7 / +5.0 ps at SS /
TT / FF in the functional mode, and hold +11.3 / +9.9 / +5.0 ps in shift,
in its whole sign-off. Its clock report is within every limit at SS, TT
and FF: trunk spread 18.3 / 9.3 / 18.6 ps, insertion 349.5 ps at the
latest top register at SS, skew 46.6 ps within the top and 95.2 ps between
top and partitions at SS. The trunk reaches the sequencer's gate at
200.9 ps at SS, over the budget of 190 ps in doc/plan.rst.

The release build (one ``make signoff`` from an empty build folder, flow of
commit 00292eb, runs/llanidloes_rld_release.rst) reads setup +16.9 /
+111.8 / +148.2 ps and hold +22.0 / +13.7 / +4.7 ps at SS / TT / FF in
both modes, and 34.8 ps of clock-pin slew at TT, with the SRAM clock
buffers in place. Its clock report passes every limit but the insertion at
SS, 350.1 ps at the solver's latest register (runs/clock_report.rst).

Project checks
--------------

The figures that sign-off does not measure come from the project's own
scripts. Each prints every figure with its limit and PASS or FAIL, exits
with an error on any miss, and was seen to fail on a bad input.

========================== =========================================== =============================================
script                     holds                                       seen to fail on
========================== =========================================== =============================================
``check_floorplan.py``     utilization, outline, pins, macros,         the top's placed chains of 3,365 flops against
                           channels, grid, scan chains                 1,750 (``make check-top``)
``x_check.sh``             no control output unknown after reset       its own second run with ``core_rst_n`` unknown
``clock_report.py``        trunk spread, insertion to top and          the routed top before its ECOs (530 ps of
                           partition sinks, skew within the top and    insertion and 92 ps of skew in the top at SS);
                           between top and partitions, gated share,    trunk spread 15 ps, partition insertion
                           at SS, TT and FF                            450 ps, top to partition skew 50 ps and gated
                                                                       share 99.9% on the command line; a placed top
                                                                       without a trunk
``flat_timing.py``         flat setup and hold slack in both modes at  the routed top before its ECOs (setup -29.0 ps
                           SS and FF, the top's paths against the      at SS, shift hold -190.3 ps inside the
                           views and the partition's paths against     partitions against +35.0 ps alone); a
                           the partition timed alone, the port         partition netlist with neither a ``scan_clk``
                           budgets' reference, registers without a     pin nor clock muxes; a missing SPEF; the
                           clock edge                                  partition's SPEF read as the top's; a loaded
                                                                       net without parasitics; a copy that counts
                                                                       the partitions' registers into the reference
                                                                       (ring_out hold -15.4 ps flat, reference 24.1
                                                                       ps apart); shift with SE held at 1 (29,268
                                                                       registers without a clock edge)
``level_metrics.py``       utilization against the plan, SLVT share,   the top at a margin of 1 point (53.6% against
                           routing layers                              52%); a top layer of M5 for the partition; a
                                                                       copy with every third cell swapped to SLVT
``scan_shift.py``          a pattern through every chain to scan_out   a copy of a netlist with one chain net cut
========================== =========================================== =============================================

The clock report judges the limits of the plan (section Clock structure).
Insertion and skew in the top cover its flops and the SRAM clock pins. The
skew between top and partitions is the largest difference between any top
sink and any ``core_clk`` flop of a partition, gated or not. ``--stages``
adds, at SS, every hop of the trunk from the root mux to each gate input and
partition pin, with its wire delay and the distance from its driver, and
each regional tree level by level.

The level metrics hold the utilization by the plan's count within 2
percentage points of ``target_utilization`` in the level's settings, the
SLVT share at or below ``slvt_limit``, and signal and clock wires on M1 to
M6 in the partition and M1 to M7 in the top.

Flat timing reads the top's netlist with four copies of the partition's,
each with its own SPEF, in both modes at SS and FF. Its worst setup and hold
slack must be at least 0 ps. The paths are then split into three classes:
those that start and end in one copy of the partition, those from or to a
top port, and the rest, which are the top's own paths and the crossings
between top and partitions. The top's class must agree within 5 ps with the
same top timed with the partition's Liberty views, and the partition's class
within 5 ps with the partition timed alone under its own SDC for the mode, in
a session of the script. The partition's sign-off report is not used for
this, because its figures include its port paths. Port paths are judged by
the slack limit only.

The top's port delays count from its register nearest the mean clock
arrival (``at_mean_arrival``). Sign-off reads the partitions and the SRAMs
as block masters and leaves them out of that mean, while sta takes the
models' and SRAMs' clock pins for registers and the flat view adds the
partitions' own registers. While the SDC is read, each session therefore
sees only the top's own registers, so that the flat and hierarchical views
count from the same register as sign-off. Counted over the partitions'
registers as well, the reference moved by 24 ps (``core_clk``) and 176 ps
(``ring_clk``) at SS, and the ring_out ports read -15.4 ps of hold flat
against +46.4 ps with the views. The reference of each clock, mode and
corner is printed, and the flat and hierarchical references must agree
within 5 ps.

In the shift mode the case analysis holds every gate's SE at 1, and OpenSTA
then passes no rising edge through the kit's ICG, so the gated registers
would have no check at all. As in the ECO stages, each session holds SE at 0
on the gates' pins alone. A register whose active edge never arrives is
counted, and there must be none.

In the functional mode ``core_clk`` reaches the scan input B1 of
``u_ev_clk_mux/u_mux`` and ``u_ring_clk_mux/u_mux`` in each copy, so the flat
session disables those arcs as the partition's functional SDC does. A
partition with neither these cells nor a ``scan_clk`` pin stops the session.
``--channel-constraints`` names the folder of the partition's SDC files when
the partition was built with older ones.

``make project-checks`` (``flow/checks.mk``) runs every check of the table
but the floorplan check on the final databases in ``TOP_BUILD`` and
``CHANNEL_BUILD``. Each check runs even when an earlier one has failed and
leaves its log and verdict in ``CHECKS_DIR`` (``build/checks/`` and the top's
build folder name). The target prints one verdict per check and fails if any
failed. ``make signoff`` builds both levels to GDS through every ECO stage,
then runs the partition's sign-off, the top's sign-off and the project
checks, and fails if any of the three failed, after all three have run.
``make flat-timing`` and ``make level-metrics`` (``flow/reports.mk``) run
those two scripts alone.
