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

================ ==================== ================================== ==========================================
stage            script               writes                             does
================ ==================== ================================== ==========================================
clock tree       ``cts.tcl``          ``5_1_cts.odb``                    gate placement, trees, latency trim,
                                                                         setup and hold repair at SS and FF
routing          ``route.tcl``        ``5_2_route.odb``                  global route, repair on its parasitics,
                                                                         antenna check, detailed route
final            ``finish.tcl``       ``6_final.odb``, ``.def``, ``.v``, fill, final database, extraction,
                                      ``.spef``                          final timing reports
stream-out       ``gds.py``           ``6_final.gds``                    DEF to GDS with the kit's cell layouts
views            ``views.tcl``        ``views/rld_channel.lef``,         abstract, and one Liberty model a corner
                                      ``views/rld_channel_{slow,fast,
                                      typical}.lib``
================ ==================== ================================== ==========================================

The make targets are ``cts-channel``, ``route-channel``, ``final-channel``
(through the GDS) and ``views-channel``, in ``flow/rld_channel_back.mk``. The
project's Makefile includes it beside ``flow/rld_channel.mk``, which builds
``4_place.odb``. Alone it runs as ``make -f flow/rld_channel.mk -f
flow/rld_channel_back.mk views-channel``. Every stage is stamped with the
hashes of its inputs by ``flow/stamp.py``, so it runs again only when the
content of its database, scripts, settings or SDC changes. The routing
stamp also records ``THREADS``, because the detailed router's result depends
on the thread count. ``THREADS`` defaults to 4. ``gds.py`` runs under
``$PYTHON_EXE``, whose Python has KLayout.

Clock tree
----------

``core_clk`` enters at the north pin and reaches the regional gate
``u_core_gate/u_icg`` (an ``ICGx2``) first. The gate stands in the top row
right under the pin and its enable register in the row below. The tree
builder then makes a tree below the gate for the gated registers, a tree
below ``u_ev_clk_mux`` for ``ev_clk``, and one for ``ring_clk``. The few
ungated ``core_clk`` registers (the gate's enable register, the
synchronizers, the core reset register, ``ctl_flush``'s first register and
``ctl_wake``) hang on a short branch of their own, which the tree builder
pads with delay buffers to the latency of the gated leaves.

Three steps follow the tree builder.

* The tree builder drives the gate through two buffers of its own even when
  the gate is beside the pin. These add about 70 ps, so they are spliced
  out, and the pin drives the gate over a short wire.
* The ungated branch was padded for those two buffers. Its delay buffers are
  then removed one at a time while the ungated registers stay later than
  the gated by more than half a buffer.
* In shift mode ``scan_clk`` enters on every clock pin, so the paths between
  domains, which the functional SDC bounds without a hold check, are timed
  for hold as paths of one clock. The ``ring_clk`` tree is therefore padded
  at its root with ``BUFx12`` until its registers are no earlier than either
  ``core_clk`` branch. With the ring tree about 100 ps early, the
  ring-to-core synchronizer paths missed hold in shift by 38 ps.

================================ ========================================================
setting                          reason
================================ ========================================================
``set_wire_rc -clock -layer M5`` the platform's clock wire estimate (51 ohm/um) is about
                                 three times M5's 19 ohm/um, and the tree is routed on
                                 M4 to M6
``BUFx8`` and ``BUFx12``, LVT    strong buffers keep the clock-pin slew below 60 ps at
                                 the typical corner, and LVT keeps the insertion short
``BUFx12`` at root and delays   drives the long root wires, and pads in steps of about
                                 29 ps at SS
clusters of 30 sinks, 20 um      four buffer levels below the gate, which is the fewest
                                 the builder makes for 4,000 sinks. Clusters of 40 kept
                                 the four levels and only lengthened the leaves
``-repair_clock_nets``           buffers long clock wires that the tree leaves
================================ ========================================================

Post-tree repair
----------------

Once the tree is built the script sets ``::clock_tree_built`` and reads
``constraints/rld_channel.func.sdc`` again. The port budgets of
``core_clk`` and ``ring_clk`` then count from the propagated mean arrival at
the registers (through ``at_mean_arrival`` of ``/opt/signoff/sdc.tcl``). The
slow and fast Liberty views are loaded as two corners. Setup is repaired at
SS and hold at both, with a hold margin of 12 ps beyond the SDC's 8 ps of
uncertainty, because the partition's hold reads 4 to 6 ps worse in flat
timing at the top than alone. Detailed placement and mirroring follow.

The event inputs are timed against the ``ev_clk`` pin, so their data must
be delayed by the whole ``ev_clk`` insertion. The worst hold miss before
repair, about 140 ps, is on these inputs.

Routing
-------

Signals route on M2 to M6 and clocks on M4 to M6 (the front end's
``signal_layers`` and ``clock_layers``). M1 carries only the cells' pins and
the rails, and the M6 straps are the supply pins.

================================== =====================================================
setting                            reason
================================== =====================================================
layer adjustment 0.5 on M2         M2 holds the rails and most pin access, and the
                                   detailed router needs the room there
0.3 on M3, 0.2 on M4 to M6         more of the wire goes up to M4 and M5
``-congestion_iterations 50``      global route ends without overflow
repair on global-route parasitics  ``repair_design`` with the placement's 20% slew and
                                   capacitance margins, then setup and hold as after the
                                   tree, and an incremental global route of what moved
================================== =====================================================

The paths between ``core_clk`` and ``ring_clk`` get a second hold repair.
In shift mode both pins carry ``scan_clk``, so these paths are hold checks
of one clock on the same trees, while the functional SDC declares them false
for hold. For this repair the script replaces the two hold exceptions with
``set_min_delay 0`` between the clocks, which reproduces the shift check,
and puts the exceptions back afterwards. The same cannot be done for
``ev_clk``, because in shift its registers are clocked from the ``scan_clk``
pin through ``u_ev_clk_mux`` and not from the ``ev_clk`` pin.

The kit's technology LEF has no antenna rules and the library no diode, so
``check_antennas`` runs after global and after detailed routing and finds
nothing to repair. The detailed router runs to its default end with the
pinned thread count, and its markers go to ``reports/5_2_route_drc.rpt``.
The stage fails when markers remain.

Final database
--------------

``finish.tcl`` fills every free site with decap cells (``DECAPx10`` down to
``DECAPx1``) and plain fillers (``FILLER``, ``FILLERxp5``), so that every row
is filled and every n-well runs on to a tap. The decaps' M1 shapes meet no
wire because signals route from M2. It then writes ``6_final.odb``,
``6_final.def`` and ``6_final.v`` before extraction, which drops the
router's patches. Extraction uses the kit's ``rcx_patterns.rules`` (the kit
has one rule set), and the SPEF is read for each corner, so the fast corner
is timed on its own annotation. The final reports go to
``reports/6_final_*``.

Stream-out
----------

``gds.py`` reads the DEF with the layer map of the kit's ``asap7.lyt``, with
the technology LEF and the L and R cell LEFs named by absolute path (the
technology file's own LEF list counts from the DEF's folder, and a DEF read
from elsewhere loses its vias). The LEF abstracts of the cells are then
replaced by the kit's layouts of both flavours, and the top cell is written
with the cells kept as instances. A cell without a layout stops the stage.

Views
-----

``views.tcl`` runs once for each corner, with only that corner's Liberty
loaded, because with several corners every view takes the slow
clock-to-output. Each session reads ``6_final.odb`` and ``6_final.spef`` and
a copy of the functional SDC, written to ``views/rld_channel.views.sdc``,
that leaves out two kinds of line.

* ``set_driving_cell``, which ``write_timing_model`` counts into every arc,
  about 25 ps on the clock pins, which hides hold at the top.
* The case analysis on ``scan_en`` and ``scan_mode``, so that the scan ports
  keep their arcs for the top's shift mode.

The models are written with ``write_timing_model`` and the clocks
propagated, so each arc includes the partition's clock insertion. The
typical session also writes the abstract with ``write_abstract_lef
-bloat_occupied_layers``, and stops when a register's clock-pin slew exceeds
the 60 ps that sign-off allows at that corner.

Results
-------

The figures below are those of the run that produced the current databases,
from the placed database of 58% utilization. Times are wall-clock on four
threads of the shared machine. Slack is in ps, with placement parasitics
after the tree, global-route parasitics after repair, and extracted
parasitics at the end.

=============== ========== ========== ========== ================================
stage           setup SS   hold SS    hold FF    other
=============== ========== ========== ========== ================================
clock tree      +101.7     +29.7      +11.3      664 hold buffers, 3,659 um2,
                                                 2.1 min
global route    +48.9      +25.6      +11.4      no overflow, 42 hold buffers
detailed route                                   0 violations after 5 passes
                                                 (6,556, 585, 247, 2, 0),
                                                 27 min of which 22 routing
final           +82.8      +29.9      +7.4       109.7 mm of wire, 256,518 vias,
                                                 3,662 um2 (58%), 1.1 min
=============== ========== ========== ========== ================================

============ ============================== ============================
clock        mean insertion SS (FF), ps     registers within, SS, ps
============ ============================== ============================
``core_clk`` 192.0 (110.2)                  184.4 to 217.0, 90% in 9
``ev_clk``   131.1 (75.9)                   125.2 to 142.8
``ring_clk`` 225.0 (134.6)                  222.9 to 259.9
============ ============================== ============================

These are midway between early and late, with the SDC's driving cell on
the clock pin. The slow model, written without it, gives a rising
``core_clk`` insertion of 154 ps (early, nearest register) to 192 ps (late,
farthest register).
The worst register clock-pin slew is 54.3 ps at SS, 47.9 ps at TT and 45.3
ps at FF.

Shift mode still misses hold by a few ps on two kinds of path. The
``ring_clk`` registers end 33 ps after the ``core_clk`` mean once routed,
because the padding was sized on estimated parasitics and stops only past
the later ``core_clk`` branch. The shift SDC times the ring inputs against
the ``scan_clk`` mean, which the ``core_clk`` registers set, so those inputs
miss by up to 10 ps at FF. The ``ev_clk`` registers are reached in shift
from the ``scan_clk`` pin through ``u_ev_clk_mux`` and two wire buffers, 75
ps after ``core_clk``, and two ``core_clk`` to ``ev_clk`` synchronizer
inputs miss by 6 ps at SS and 7 ps at TT. Both are repaired by the ECO
stage below.

ECO stage
---------

``make eco-channel`` runs ``flow/rld_channel/eco.tcl`` on the routed
database, kept as ``6_final_pre_eco.odb``, in a session with the fast corner
and the shift SDC alone, because that SDC cannot be read after the
functional one. The clock gate's SE pin is set to 0 by case analysis before
the SDC is read, since OpenSTA passes no edge through an ICG whose test
enable is held at 1 and would leave the gated registers untimed, and the
SPEF is read before the SDC, as sign-off does. Hold is repaired with a 10 ps
margin, only the new cells are legalized (every other cell is locked for the
step), the wires of the touched nets are destroyed and routed again
incrementally, and ``eco_finish.tcl`` fills the rows and writes the final
database after checking functional setup at SS and hold at SS and FF.

The ECO added 25 ``BUFx2`` cells on 50 rerouted nets, with no routing
violation left. Sign-off then read shift hold of +24.8, +16.7 and +8.9 ps at
SS, TT and FF (from -6.1, -7.0 and -10.2), and functional setup of +82.9 ps
and hold of +31.6 and +10.0 ps at SS and FF. The FF shift margin is thinner
than the 12 ps kept elsewhere.

Top back end
============

The top ``llanidloes_rld`` goes from its placed database
(``build/llanidloes_rld/4_place.odb``) through the clock tree, routing and
fill to its final database and GDS, with the same stage pattern as the
partition. The scripts are in ``flow/llanidloes_rld/`` and the targets
``cts-top``, ``route-top`` and ``final-top`` in
``flow/llanidloes_rld_back.mk``.

The front end places the top against the abstract of the placed partition
(``build/llanidloes_rld/abstract``). The back end reads the routed
partition's views instead: every stage runs with ``CHANNEL_LEF`` set to
``build/rld_channel/views/rld_channel.lef``, and ``settings.tcl`` takes the
three Liberty models from the same folder. The two LEFs are identical, so
the database needs no change of master. The stream-out merges
``build/rld_channel/6_final.gds``.

================ ==================== ================================== ==========================================
stage            script               writes                             does
================ ==================== ================================== ==========================================
clock tree       ``cts.tcl``          ``5_1_cts.odb``                    trunk, local trees, SRAM clock pins,
                                                                         branch padding, setup and hold repair
routing          ``route.tcl``        ``5_2_global_route.odb``,          global route, repair on its parasitics,
                                      ``5_2_route.odb``                  detailed route on 8 threads
final            ``finish.tcl``       ``6_final.odb``, ``.def``, ``.v``, fill, final database, extraction,
                                      ``.spef``                          final timing reports
stream-out       ``gds.py``           ``6_final.gds``                    DEF to GDS with the kit's cells and the
                                                                         partition's GDS
================ ==================== ================================== ==========================================

``ROUTE_THREADS`` (default 8) sets the routing stage's threads and is
recorded in its stamp. The other stages use ``THREADS`` (default 4).

Clock trunk
-----------

``core_clk`` enters at the middle of the north edge and passes
``u_core_clk_mux``, which is placed at the top of the strip under the pin.
The script finds the ten regional gates of the top by query (``ICG*``
masters named ``*/u_icg``) and the four partitions by their ``core_clk``
pins. Each gate is moved to the centroid of its registers, with its enable
register in the row below. The trunk is then built of placed, fixed buffers
along the strip.

==================== ====================== ==============================================
level                cell                   position
==================== ====================== ==============================================
root                 ``BUFx16f`` (LVT)      core centre, middle of the strip
first                two ``BUFx16f``        quarter points of the core width
second               four ``BUFx12``        eighth points
==================== ====================== ==============================================

The ten top gates hang on the nearest second-level buffer. The partition
pins hang on the nearest first-level buffer, because the two outer
partitions' pins stand within 7 um of it and the inner ones within 75 um.
The ungated ``core_clk`` registers (reset synchronizer and distribution,
gate control) get a ``BUFx4`` tap of their own at their centroid.

Balance is by delay buffers ahead of each endpoint. The target is the
latest arrival at a gate input before padding. The partition counts from
its own gate, which stands 4 ps behind its pin when the pin is driven by a
trunk buffer. The 27 ps of the partition's views include the SDC's
``BUFx4`` driving cell. Endpoints get LVT ``BUFx2`` cells (about 40 ps at
SS in place), and the last of them becomes RVT where 6 ps or more are
missing. Because timing the whole design takes most of a minute, the count
is set in a few legalized rounds and not buffer by buffer.

Local trees and branches
------------------------

``clock_tree_synthesis -clk_nets`` builds a tree below each gate's output,
below the ungated tap and for ``ring_clk`` (``BUFx8`` and ``BUFx12`` LVT,
clusters of 30 sinks within 20 um, ``set_wire_rc -clock`` on M5). The
trunk is left out of the list, so it is not buffered again. The 16 SRAM
clock pins are taken off their bank's net before the tree builder runs,
since it would put them on a macro tree of their own. Afterwards each is
joined to the leaf net of its bank's tree whose driver stands nearest the
pin.

Each enable register then hangs on its gate's input through a chain of
RVT ``BUFx2`` cells (about 26 ps each in a chain), as many as fit in the
lead of its region's mean leaf latency. The ungated tap is padded in the
same way to the mean of all gated leaves.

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

Signals route on M2 to M7 and clocks on M4 to M7. M8 and M9 carry only the
grid. The layer adjustments are those of the partition (0.5 on M2, 0.3 on
M3, 0.2 above). The global route is written as ``5_2_global_route.odb``
before detailed routing, so that its figures stand even when the detailed
route does not end. The final stage is the partition's ``finish.tcl``
unchanged.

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

The figures below come from the run on the placed top of 92,335 cells,
whose setup at SS with ideal clocks was -76.4 ps (at
``u_bank6/request_tag[2]``), on four threads for the tree and eight for
routing. Slack is in ps, with placement parasitics after
the tree and global-route parasitics after global routing.

=============== ========== ========== ========== ================================
stage           setup SS   hold SS    hold FF    other
=============== ========== ========== ========== ================================
clock tree      -312.8     -5.0       -6.9       115 trunk and branch delay
                                                 buffers, 10,926 hold buffers,
                                                 63,281 um2, 15.1 min
global route    -785.4     -86.6                 no overflow, 19.7% of the
                                                 derated tracks, 1,055.8 mm,
                                                 8.2 min, before its repair
=============== ========== ========== ========== ================================

The global route's worst setup path ends at ``u_solver/reg_rdata[5]``.
The repair on global-route parasitics was stopped after 12 minutes
still inside ``repair_design``, and the detailed route and the final stage
did not run, so ``5_2_route.odb``,
``6_final.*`` and the top's GDS are not yet made. The stream-out was
checked on the placed top's DEF, which it merged with the partition's GDS
into 138 cells.

``scripts/clock_report.py`` on ``5_1_cts.odb`` (placement parasitics):

============================== ========= ========= =========
figure                         SS        TT        FF
============================== ========= ========= =========
trunk spread at the 14 gates   23.1      16.6      11.8
top insertion, latest          890.7     693.4     583.3
top skew                       466.2     382.3     335.8
partition flops, latest        464.4     346.8     281.4
top to partition skew, worst   242.7     177.1     143.5
============================== ========= ========= =========

The trunk delivers ``core_clk`` to the gate inputs between 261 and 285 ps
at SS. The local trees below the gates take 160 to 630 ps more, and that
is where the targets of 350 ps insertion and 80 ps skew are missed. The
placer spread each region over much of the die. The sequencer's 832
registers have an average sink wire of 349 um and a skew of 282 ps within
the region, and the banks' trees 63 to 142 ps. The setup misses after the
tree (worst at ``u_bank7/request_tag[2]``, captured at 460 ps from the
sequencer at up to 890 ps) follow from this spread and not from the
trunk. Regions held together by placement fences, with each gate at the
centre of its fence, are needed before the tree can meet its targets.

Of the 29,381 ``core_clk`` flops of the whole design (the top and four
partitions), 29,277 (99.65%) stand behind a regional gate.
