Synthesis and partition flow
============================

The project builds its netlists with its own Yosys script and takes the
channel partition ``rld_channel`` from netlist to a placed database with its
own OpenROAD scripts. Each stage is one Tcl script that reads the previous
stage's database and writes its own, and make runs the stages in order.
Python scripts list the RTL, hash stage inputs, count cells and check the
placed floorplan. The top level's physical flow reuses the synthesis script,
the common settings and the scan scripts described here.

Stages
------

Every file of the partition lies in ``build/rld_channel``, with logs in
``logs/`` and reports in ``reports/``.

================= ======================== ========================== =====================================
stage             script                   writes                     does
================= ======================== ========================== =====================================
synthesis         ``flow/synth.tcl``       ``1_synth.v``              maps the RTL for delay at SS
floorplan         ``floorplan.tcl``        ``2_floorplan.odb``        outline, rows, tracks, pins, taps
power grid        ``pdn.tcl``              ``3_pdn.odb``              rails, straps and M6 supply pins
scan swap         ``scan_swap.tcl``        ``4_1_scan_swap.odb``      every flop to its scan twin
global placement  ``global_place.tcl``     ``4_2_global_place.odb``   timing-driven global placement
scan stitch       ``scan_stitch.tcl``      ``4_3_scan_stitch.odb``    four chains by location
placement         ``place.tcl``            ``4_place.odb``, ``.v``    repair, legal placement, checks
reports           ``report.tcl``           ``reports/4_place_*``      timing in both modes, figures
================= ======================== ========================== =====================================

The partition's scripts are in ``flow/rld_channel/`` and share
``settings.tcl``, which sources ``flow/common.tcl``. The make targets are
``synth-channel``, ``floorplan-channel`` (through the power grid) and
``place-channel`` (through the reports), from ``flow/rld_channel.mk``, which
the project's Makefile includes and which also runs alone as
``make -f flow/rld_channel.mk place-channel``. ``THREADS`` sets the thread
count of every OpenROAD run and defaults to 4. ``CHANNEL_BUILD`` moves the
build folder.

A stage runs again when the content of one of its inputs changes, not its
date. Before each stage ``flow/stamp.py`` writes the SHA-256 of every input
(the previous stage's database, the scripts, the settings and the SDC, and
for synthesis every RTL file of the level) into a stamp file, and rewrites
that file only when the list differs. The stage depends on the stamp, so a
touched but unchanged file, or a stage that produced the same output again,
starts nothing downstream.

Common settings
---------------

``flow/common.tcl`` holds the kit paths, the Liberty views per corner, the
threshold flavours, the cells kept out of mapping and repair, the scan cell
map and the procedures that more than one stage uses. Yosys and OpenROAD
both source it.

============ ===== ======================================================
corner       tag   use
============ ===== ======================================================
slow         SS    mapping, placement, setup and hold reports
fast         FF    hold reports
typical      TT    the SRAM's only view, and sign-off's power
============ ===== ======================================================

LVT comes first in the flavour list and RVT second. SLVT is left out of
mapping and repair, which keeps its share at zero against the limit of 25%
of cells at each level. The first flavour gives the flops, the tie cells,
the taps and the buffers that synthesis inserts. The cells kept out are the
kit's ``*x1p*`` and ``*xp*`` cells, the scan flops and clock gates (which the
flow places itself), and every cell without a scan twin, that is
``DFFHQx4``, the negative-edge flops and the latches. ``DFFASRHQNx1`` stays
allowed because the reset synchronizers' asynchronous stages need it, and
those are the only flops kept off the chains.

Synthesis
---------

``flow/synth.tcl`` serves both levels, with ``DESIGN`` and ``BUILD_DIR`` in
the environment. ``flow/rtl_files.py`` follows the instances from the level's
top module through ``rtl/`` (one module per file) and lists the packages
first, so ``rtl/rld_pkg.sv`` leads. For ``llanidloes_rld`` the partition is a
black box. It is read as its port list alone, without its parameter, because
slang elaborates even a blackboxed module's body.

The script reads every file with ``read_slang --keep-hierarchy``, then keeps
each instance under the top as a module of its own, and keeps the wrappers
(``rld_clock_gate``, ``rld_clock_mux``, ``rld_sync``, ``rld_reset_sync`` and
``rld_sram_256x128``) whole wherever they stand. Instance names such as
``u_core_gate/u_icg`` and ``u_ev_clk_mux`` thus survive into the database,
and the synchronizers' flops keep the names ``stage1_q`` and ``stage2_q``
that the scan stitch reads. Below the units everything is flattened.

================================ ========================================================
setting                          reason
================================ ========================================================
``synth -noabc``, no adder map   the kit's full-adder cells and the generic ABC pass both
                                 give slow logic at this size
ABC ``dch; map -B 0.9``, sizing  maps for delay with buffering and sizing at SS against
                                 a target of 941 ps
LVT and RVT views to ABC         LVT is free, RVT saves leakage where a path has room
one sequential view to           puts every flop on LVT ``DFFHQNx1``, which has a scan
``dfflibmap``                    twin, since ``DFFHQx4`` is kept out
``rename -wire`` before mapping  flops take the names of the registers they hold
``-booth``                       faster multipliers where a level has them
================================ ========================================================

``flow/synth_report.py`` then writes ``reports/1_synth_units.txt``, with the
cells, flops and area under each instance of the top, the totals and the Vt
mix. It fails when SLVT exceeds 25% of cells.

Constraints
-----------

Each level has a functional SDC and a shift SDC in ``constraints/``. Times are
in ps and capacitances in fF, as in the kit's Liberty. Both modes drive every
input with ``BUFx4_ASAP7_75t_R``, load every output with 5 fF, and derate
cells and nets by 5% early and late. At the top the SRAM, whose only view is
typical, takes 10%.

============ ================================= ===================================================
mode         case analysis                     clocks
============ ================================= ===================================================
``func``     ``scan_mode``, ``scan_en`` and    ``core_clk`` 941, ``ev_clk`` (``ev_clk0`` to 3 at
             the top's ``scan_clk`` at 0       the top) 2000, ``ring_clk`` 10000
``shift``    ``scan_mode``, ``scan_en`` and    ``scan_clk`` 10000, on the partition's
             the raw resets at 1, the          ``core_clk`` pin and on the top's ``scan_clk``
             functional clock pins and the     pin
             top's event ports at 0
============ ================================= ===================================================

In the partition's functional mode the scan arc of each clock mux
(``u_mux``, B1 to Y) is disabled by name, since OpenSTA's clock network
passes ``core_clk`` through it although ``scan_mode`` holds the select at 0.

Setup uncertainty is 3% of each period (28.23, 60 and 300 ps) and hold
uncertainty 8 ps. Port delays on ``core_clk`` and ``ring_clk`` count from the
mean clock arrival at the registers (``at_mean_arrival`` of
``/opt/signoff/sdc.tcl``), and the event ports count from the ``ev_clk`` pin.

================================ ================= ==================================================
partition ports                  budget (func)     reason
================================ ================= ==================================================
``ev_data``, ``ev_valid``,       900 ps            source-synchronous, as at the top's pins, whose
``ev_credit``                                      wires to the partition add little
``core_clk`` ports               0.6 x 941 ps      registered on both sides, each side keeps 40%
``ring_clk`` ports               0.6 x 10 ns       registered on both sides
``scan_in``, ``scan_out``        0.4 x period      the top passes them to its pins without a
                                                   register, so the partition keeps 60%, the top's
                                                   wires 20% and the outside 20%
================================ ================= ==================================================

In shift the registered ports of the partition keep 0.6 of the scan period
and the scan ports 0.4. The top's budgets are those of the plan (900 ps at the
event pins, 612 ps for the result stream, 4.0 and 4.5 ns on the ring), and
its scan pins take 0.2 of the period in both modes.

Crossings between ``core_clk`` and ``ev_clk`` and between ``core_clk`` and
``ring_clk`` are bounded by one core period with ``set_max_delay
-ignore_clock_latency`` and have no hold check. The raw resets
(``ev_rst_n``, ``ring_rst_n`` and at the top ``core_rst_n``) reach only reset
synchronizers and are bounded the same way by the fastest clock they meet.
There are no clock groups and no false paths other than these hold
exceptions.

Partition outline
-----------------

The outline was derived once, from the synthesized netlist at the RTL
freeze, and ``floorplan.tcl`` now gives it as fixed numbers. It still prints
the derivation beside them. The core was sized for the cells as they
will stand after the scan swap, with taps, at 58% utilization and a width to
height of 1:2. The first synthesis of the complete partition gave 33,426
cells, 5,817 flops and 4,180 um2 at ``COMBINE_ENTRIES`` = 32, which would
have made a core of 63.4 x 126.9 um. With 16 entries, the value now in the
RTL, the derivation is as follows.

==================================== ================ =============================================
item                                 value            from
==================================== ================ =============================================
synthesized cells                    3,302.6 um2      26,471 cells, 4,536 flops
scan swap                            +330.2 um2       4,530 ``DFFHQNx1`` to ``SDFHx1``, 0.0729 each
taps and end caps                    +38.0 um2        1,303 estimated at 0.0292 um2
cells at placement                   3,670.8 um2
core at 58%                          6,329 um2
core width                           56.268 um        sqrt(6,329 / 2), to an even number of sites
core height                          112.860 um       twice the width, to an even number of rows
                                                      (418 rows of 0.27 um)
core margin                          1.08 um          20 sites and 4 rows on every side
die                                  58.428 x 115.020 um
==================================== ================ =============================================

The placed database measures 0.593. Its cells cover 3,763 um2 of the
6,350 um2 core, with the 1,256 taps and end caps actually inserted, the
lockup latches and scan output buffers, 231 port buffers and about 280
repair buffers. The port and repair buffers are not in the estimate and add
about 1.3 points.

Pins
----

Pins sit on M5 along the north and south edges and on M4 along the west and
east edges, each 0.024 x 0.2 um and centred on a track. They are placed one
by one in a fixed order, so the outline's pins never move between runs.

======= =========================================================== ========================================
edge    pins, west to east or south to north                        span
======= =========================================================== ========================================
north   ``evict0_data[63:0]``, ``evict0_addr[9:0]``,                0 to 40% of the width
        ``evict0_valid``, ``evict0_credit``
north   ``ctl_wake``, ``ctl_flushed``, ``ctl_flush``,               40 to 60%, ``core_clk`` in the middle
        ``core_rst_n``, ``scan_in[3:0]``, ``core_clk``,
        ``scan_out[3:0]``, ``scan_en``, ``scan_mode``
north   ``evict1_credit``, ``evict1_valid``,                        60 to 100%
        ``evict1_addr[9:0]``, ``evict1_data[63:0]``
south   ``ev_data[31:0]``, ``ev_valid``, ``ev_rst_n``,              10 to 90%
        ``ev_clk``, ``ev_credit``, ``ev_data[63:32]``
west    ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,            15 to 25% of the height
        ``ring_in_data[3:0]``
east    ``ring_out_valid``, ``ring_out_data[3:0]``                  15 to 25% of the height
======= =========================================================== ========================================

The regional gate ``u_core_gate/u_icg`` is fixed in the top row right under
``core_clk`` before global placement, so its gated tree begins at the pin
and its enable register is placed beside it. Each eviction port stands under
the bank it feeds, ``evict0`` toward bank
2q in the west and ``evict1`` toward bank 2q + 1 in the east, with its data
bits running outward to the bank channels. The ring pins face each other
across the channels between partitions, so a ring link is a straight wire.

Rows, taps and layers
---------------------

Rows use the kit's ``asap7sc7p5t`` site. ``TAPCELL_ASAP7_75t_L`` serves as tap
and end cap, at the kit's distance of 25 um. Signals route on M2 to M6 and
clocks on M4 to M6, so nothing of the partition but its grid reaches M6 and
the top keeps M7 to M9.

Power grid
----------

The grid has rails on M1 and M2 along every row (0.018 um at a pitch of
0.54 um), straps on M5 (0.12 um wide, 5.4 um pitch) and on M6 (0.288 um wide,
5.4 um pitch), with vias from M1 to M2, from M2 to M5 and from M5 to M6. The
M6 straps are the partition's supply pins, which the top joins from its M7
straps. These are the kit's standard widths and pitches. Fed on every M6
strap, as the top feeds it, the placed partition drops at worst 0.36% on VDD
and 0.50% on VSS at the slow corner (3.0 mW), against a budget of 0.5%, and
0.02% on average. Both worst spots lie at the regional gate, which drives
every gated clock pin alone until the clock tree is built, so the figure
must be taken again on the routed partition.

Scan
----

``scan_swap.tcl`` runs on the database with its grid and replaces every
``DFFHQNx`` flop with the ``SDFHx`` of the same drive and flavour, under the
same name. ``swapMaster`` refuses cells with different pin lists, so each
flop is built anew and its nets are moved over. ``SE`` goes to ``scan_en``
and ``SI`` stays open until the stitch. Only the asynchronous stages of the
reset synchronizers, and the ICG, keep their cells. Any other flop without a
twin stops the stage.

``scan_stitch.tcl`` runs after global placement. It takes each scan flop's
domain from the functional SDC (``all_registers -clock``), so a gated flop
belongs to ``core_clk``. It then builds the four chains.

* The ``core_clk`` flops are cut by x into four stripes of equal count. Each
  chain runs down the west half of its stripe and back up the east half, in
  serpentine bands 4.32 um high, so it begins and ends near the scan pins on
  the north edge.
* The ``ev_clk`` flops and the ``ring_clk`` flops each join the chain whose
  stripe holds their centre, at the bottom of its turn, and never the same
  chain. Each chain therefore starts and ends on ``core_clk``, and every
  change of clock passes a lockup latch.
* A lockup latch is a ``DLLx1`` (transparent while its clock is low) on the
  clock of the flop before it, which holds the data for half a cycle.
* A synchronizer's first stage (``stage1_q`` of ``rld_sync``, ``align1_q`` of
  ``rld_reset_sync``) is always followed by its own second stage. No chain
  ends on a first stage, and a first stage feeds nothing but its second.
* The RTL ties ``scan_out`` low through a tie cell and a buffer. The stitch
  removes both and drives each ``scan_out`` pin from the chain's last flop
  through a ``BUFx2``.

``SDFHx`` has only ``QN``, so every flop inverts. A chain of n flops delivers
its input inverted n times, and ``reports/scan_chains.txt`` gives each
chain's order, its lockups and its count of inversions for the testbench.

========= ================ ======================================
chain     pins             content
========= ================ ======================================
0         ``scan_in[0]``   ``core_clk``, then ``ev_clk``, then ``core_clk``
1         ``scan_in[1]``   ``core_clk``, then ``ring_clk``, then ``core_clk``
2, 3      ``scan_in[2:3]`` ``core_clk`` only
========= ================ ======================================

Which chain takes the ``ev_clk`` and ``ring_clk`` flops follows from where
they are placed, and the report names it for each run.

Both scan scripts read their design's settings, so the top runs them with
``FLOW_SETTINGS`` pointing at its own file. That file gives ``build_dir``,
``report_dir``, ``func_sdc``, ``scan_chains``, ``scan_first_port`` (16 at the
top) and ``scan_clocks``, whose first clock is the one on which chains start
and end. The scripts read ``3_pdn.odb`` and ``4_2_global_place.odb`` and
write ``4_1_scan_swap.odb`` and ``4_3_scan_stitch.odb`` in ``build_dir``.

Placement
---------

================================= ============================================================
setting                           reason
================================= ============================================================
density 0.66                      just above the 58% utilization, so cells spread evenly and
                                  leave room for repair and the tree
timing-driven, with the func SDC  the setup paths of ``core_clk`` set the spread
no cell padding                   one site each side of 26,500 small cells would take the
                                  placer's view of the core to about 70%
pins fixed (``-skip_io``)         the floorplan placed them
``buffer_ports``                  a buffer at every port but the clocks, which sign-off asks of
                                  each switching port
``repair_design`` with margins    buffers ``scan_en`` and the long chain hops, and keeps 20% of
of 20%                            the slew and capacitance limits free, which mends the long
                                  wires from flops to the north pins
scan controls free in repair      both SDCs hold ``scan_en``, ``scan_mode`` and ``scan_clk`` by
                                  case analysis, which hides their nets from ``buffer_ports``
                                  and ``repair_design`` (``scan_en`` then drove 4,531 pins
                                  unbuffered), so these two run with them free
``repair_timing -setup``          at the slow corner, capped at 66% utilization, without the
                                  last-gasp pass
``optimize_mirroring``            shortens wires after the last legalization
================================= ============================================================

Clocks stay ideal through placement. The clock tree, and with it hold repair,
follows in a later stage.

Checks that stop the flow
-------------------------

=================================================== ============================================
check                                               where
=================================================== ============================================
any warning while an SDC is read (a name that       every stage that reads it
matches nothing, a delay on the wrong kind of port)
``check_setup`` not clean (an unconstrained         floorplan, placement
endpoint, an unclocked register, an input without
a delay, a loop)
a supply pin left unconnected                       power grid, scan swap, scan stitch,
                                                    placement
a cell that the grid does not reach                 power grid, placement (``check_power_grid``)
an illegal cell or macro                            placement (``check_placement``)
a flop without a scan twin, a chain that misses     scan swap, scan stitch
a flop or ends off ``core_clk``
SLVT over 25% of cells                              synthesis report, placement report
=================================================== ============================================

In the shift mode the SDC is read with the same care, but ``check_setup`` is
only reported. OpenSTA passes no clock edge through an ICG whose test enable
is held high, so it leaves the gated registers untimed in that mode, which
sign-off times.

Floorplan check
---------------

``scripts/check_floorplan.py --level rld_channel`` (or ``--odb FILE``) reads a
placed database through ``openroad -python`` and holds it to the targets of
its level. For the partition it checks the utilization against
``target_utilization`` of ``settings.tcl`` within two points, the outline's
width to height within 2%, every cell placed and inside the core, every pin
on its planned edge and layer with ``core_clk`` within a tenth of the width
of the middle of the north edge, the supply pins on M6 and the grid ending on
M6, the absence of macros, and the scan. Each chain is traced from
``scan_in`` to ``scan_out`` through repair buffers and lockups, and must
change clock only behind a latch on the clock it leaves, follow each first
stage with its second stage, hold at most 1,750 flops and match the others
within 2%. Every scan flop must stand on exactly one chain, and every other
flop must be an asynchronous stage of a reset synchronizer. For
``llanidloes_rld`` the same script checks the plan's pin edges, the 16 SRAMs
in facing ``MY`` and ``R0`` pairs with channels of at most 12 um, the four
partitions at ``R0`` in quadrant order with channels of at most 12 um, the
grid up to M9, and the top's utilization with each partition counted by the
cells inside it.

Hand-off to the top
-------------------

The top-level flow reads ``build/rld_channel/4_place.odb`` and ``4_place.v``
for the partition's abstract, sources ``flow/common.tcl`` for the kit and
runs ``flow/synth.tcl`` with ``DESIGN=llanidloes_rld``. The partition's port
budgets in its SDCs are the other half of the top's, so a change of one needs
the other.
