First layout of the repaired RTL
================================

Commit b411c41 changed the RTL at both levels: the ring node keeps a raised
acknowledge and its response through a core reset, the solver gives
``computing`` and the sequencer's read-out ends only once it is low, and
the bank's and sequencer's protocol assertions are back. This record covers
the first ``make -j2 signoff THREADS=4 ROUTE_THREADS=10`` of that RTL, run
in a fresh clone with ``build/`` linked to an empty folder, and the two
flow faults that it met on the way.

The machine of this run was slower than the release run's: the partition's
detailed route took 55 minutes against 21, and its first pass alone
16.9 minutes on four threads.

Function sign-off
-----------------

``signoff run --only lock,design,bench,mutants`` at 1ba11ab, on the RTL of
b411c41 with the testbench that covers the three changes:

======================= ================================= =================================
item                    ``rld_channel``                   ``llanidloes_rld``
======================= ================================= =================================
bench                   17 of 17                          21 of 21
mutants, all / control  100% (30 of 30) / 100% (20 of 20) 90% (27 of 30) / 100% (20 of 20)
read-out                61,859 ns                         61,859 ns
peak events per kcycle  999.3                             999.3
======================= ================================= =================================

The top's survivors are the three of release 1.0 (bank 2's gated clock
inverted, bank 4's gate enable held at 1, the log2 exponent offset). The
twelve runs took 41 s together at the top and 57 s at the partition on a
machine shared with the layout run; sign-off advises 40 s.

Partition shift ECO stopped on a pin access
-------------------------------------------

The partition's shift-mode hold ECO put in 106 hold buffers (-50.5 ps to
+10.0 ps at FF in shift) and rerouted 205 nets. Its detailed route stopped
in the second pass with DRT-1231::

    [ERROR DRT-1231] Pin u_ring_node/reg_wdata\[14\]$_SDFFCE_PN0P_/SI does not have access point

The top's ECO stages already list such an instance and run again with its
nets rerouted; the partition's stage had no such rerun. Commit 3d6d0e2
gave it the same recipe and a free site on either side of its new cells.
The clone was moved to that commit and ``make`` went on from the
partition's ECO, every earlier stage's stamp being unchanged. The first
run of the new recipe stopped on the same pin, and the second, with that
flop's nets rerouted too (208 nets), ended with 0 violations after
markers of 80, 48, 47 and 3.

====================================== =========================================
partition figure (the flow's timing)   value
====================================== =========================================
synthesized cells                      26,470
setup at SS, extracted                 +103.5 ps
hold at SS / FF, extracted, functional +31.6 / +10.0 ps
register clock-pin slew, views' SDC    56.9 / 50.9 / 48.5 ps at SS / TT / FF
abstract                               unchanged from the committed one
====================================== =========================================

The partition's timing views from ``make handoff`` were committed at
23c35d3.

``signoff run signoff/rld_channel.toml`` at 23c35d3 on this build, alone
on four cores beside the top's flow, ended ``SIGNOFF PASS rld_channel``, 29
passed (``rebuilt`` 4 of 4 on the committed views):

============================= ==================================
figure                        SS / TT / FF
============================= ==================================
setup, functional             +103.5 / +188.8 / +235.4 ps
hold, functional              +31.6 / +18.6 / +10.0 ps
setup, shift                  +3,343.9 / +3,454.2 / +3,515.3 ps
hold, shift                   +28.7 / +18.3 / +8.2 ps
clock-pin slew at TT          50.9 ps (limit 60)
static drop                   0.12% (0.85 mV) at 3.00 mW
cells                         23,405 logic, 25,626 placed
coverage                      99.1% lines, 98.5% branches
============================= ==================================

Register bus placed at the ring pins
------------------------------------

After the top's tree, setup at SS read -103.6 ps (TNS -928.2 ps), on paths
from ``u_ring/u_node.reg_valid`` to the units on the register bus, the
worst into ``u_gate_ctrl/solver_term_q``. The flop sat in the central gap
at (214, 123) um, and the inverter behind its QN (``u_ring/_492_``) at
(7, 38) um, beside the west ring pins, so the bus ran to the west corner
and back east to the solver (226.5 ps on one repeated wire). Global
placement splits the ring master by clock: registers on the ring clock mux
and all other logic form the ring_clk side at the west pins, and the core
side is the other registers with their fan-in. The bus's output inverters
and the ``wake`` OR feed no ring master register, so they fell to the ring
side. Commit 537a24b moves to the core side every combinational ring
master cell outside the ring registers' fan-in whose inputs all come from
the core side: 11 cells (ten inverters and the OR), 196 cells on the core
side and 345 on the ring side. The top was run again from global
placement.

The top's second pass, from global placement at 537a24b:

=================== ======================================================
stage               result (the flow's own timing at SS, hold at SS / FF)
=================== ======================================================
placement           setup +4.6 ps after repair (``res_valid``; -116.2 ps
                    before), 90,504 cells legalized
tree                setup -9.9 ps (``res_valid``), TNS -9.9 ps; hold
                    +12.9 / +6.3 ps; 3,265 hold buffers
global route        0 overflow, 800.7 mm; setup -2.5 ps, hold +14.3 /
                    +0.1 ps
detailed route      on 10 threads from 21:44: first pass 32 minutes, 22,510
                    markers; second pass half done (14,748 markers) after
                    20 minutes, when the run was stopped at the end of
                    the session; run again in full in the next session
                    (below)
=================== ======================================================

On the previous RTL the clean-clone build of 89883e3 read +27.3 ps after
the tree and +7.0 ps at global route, and release 1.0 read -3.5 and
-0.3 ps; the ECO stages that follow the route repair setup at SS as well as
hold.

The top from its detailed route on
----------------------------------

In the next session the same clone, moved to 4d33b01 (which changes only
the README, this record and signoff/pending after d7d0581), went on with
``make -j2 signoff THREADS=4 ROUTE_THREADS=14`` from 23:20, with no other
heavy run beside it. The routing stages' stamps record the thread count,
so the detailed route started again from the global route's database.

=================== ======================================================
stage               result
=================== ======================================================
detailed route      on 14 threads, 23:20 to 00:54 (86.3 minutes, 15.5 h
                    of processor time, 24.7 GB at the peak): markers
                    22,510, 2,792, 1,887, 53, 1, 1, 0 after its seven
                    passes; 639.4 mm of wire, 951,724 vias
fill, extraction    setup -13.5 ps at SS (TNS -31.3 ps), hold +5.6 /
                    -9.6 ps at SS / FF (TNS at FF -40.9 ps)
functional ECO      from 01:01: trunk balance (spread 17.4 -> 4.0 ps at
                    SS, 21.5 -> 18.5 ps at FF), 16 SRAM clock buffers, 28
                    hold buffers (-10.2 -> +5.1 ps), 44 new or resized
                    cells, 96 nets rerouted; route 0 violations after
                    48.8 minutes (below)
shift ECO           from 02:04: hold in shift at FF -15.4 -> +5.1 ps, 64
                    new or resized cells, 126 nets rerouted; route 0
                    violations after 48.3 minutes (first pass 20.5
                    minutes, 126 markers; first repair step 26.2 minutes,
                    22; three more, 1.6 minutes)
electrical ECO      from 03:05: clock trim (excess 0.162 -> 0.000: spread
                    18.2 ps at SS, 16.9 ps at FF, latest register
                    340.1 ps, top to partition skew 92.7 ps); 54 slew
                    misses, 71 buffers in 46 nets and 8 resized cells;
                    setup -17.0 -> +5.5 ps by 11 resized cells (10 of
                    them threshold-voltage swaps); 8 hold buffers; 88 new
                    or resized cells, 148 nets rerouted; route 0
                    violations after 60.5 minutes (first pass 23.1
                    minutes, 829 markers; first repair step 29.9 minutes,
                    420; four more, 7.5 minutes)
last hold ECO       to 04:32: hold +5.1 ps, setup +18.1 ps after the
                    electrical ECO's extraction; clock trim (spread
                    19.5 ps at SS, 16.2 ps at FF, latest register
                    341.3 ps); no hold miss, no new cell, no route
final               to 04:40: setup +18.1 ps at SS, hold +20.1 / +3.1 ps
                    at SS / FF (the flow's own timing of the extracted
                    top); 639.6 mm of wire
GDS, hand-off       GDS at 04:43, merged with the partition's; the
                    hand-off's 11 top views and 10 partition views pass
                    their check; the partition's views equal the
                    committed ones, the top's abstract is unchanged and its
                    three timing views were committed (e3f8fca)
clock report        all 16 checks pass (runs/clock_report.rst): trunk
                    spread 19.3 / 14.6 / 18.0 ps at SS / TT / FF, insertion
                    to top flops and SRAM pins 341.3 ps at SS (limit
                    350), to partition flops 382.9 ps, skew within the top
                    47.4 ps, to the partitions 89.0 ps
=================== ======================================================

ECO routes in steps
~~~~~~~~~~~~~~~~~~~

On the partition's shift ECO of this run (106 hold buffers, 208 nets, four
threads, beside the top's flow) the router's stock schedule left 80 markers
after its first pass (9.1 minutes), took them to 48 and 47 in its second
and third (9.3 and 1.5 minutes), and to 3 and 0 in two repair passes on the
tiles with markers (2.2 minutes): 22.1 minutes of routing after pin access.
The same ECO was run again outside the build, from the same database, with
the route in single steps (``detailed_route -single_step_dr``, then
``drt::detailed_route_step_drt`` for each pass): a first pass in the
router's incremental mode (3) left 78 markers after 9.2 minutes, and
repair steps on the tiles with markers alone (tiles of 7 gcells shifted by
one gcell a step, 8 maze passes, marker cost 32 doubling at the third
step) took them to 3, 2, 2 and 0 in 3.8 minutes: 13.0 minutes in all. The
same run repeated gave the same markers. A first pass in the router's mode
for all nets (1) instead had 6,165 markers at 30% of the pass and was
stopped. Before ``drt::step_end`` every one of the 205 rerouted nets had no
wires, and after it none lacked them. The router's own checker
(``drt::check_drc``) read 316 markers on the stepped result and 319 on the
stock one, of the same five kinds in nearly equal numbers, where the router
counted 0 on both; sign-off's ``routing`` and ``drc`` judge the layout, and
the flow keeps to the router's count.

Commit b18bcab put the stepped route into the top's ECO stages
(``flow/llanidloes_rld/eco_common.tcl``), and 5e7ef0a made a stage fail on
a rerouted net with two pins or more and no wires. The clone was moved to
b18bcab during the fill stage, whose inputs it does not change, and to
5e7ef0a during the functional ECO: that stage's stamp holds the file of
b18bcab, which differs from 5e7ef0a only in the added count, and the
stages from the shift ECO on read 5e7ef0a.

On the top the steps saved less. The functional ECO's first pass took 20.6
minutes and left 383 markers; the first repair step took 25.3 minutes to
134, and four more took 2.9 minutes to 0 (48.8 minutes of routing). No
stock route of this database was run to compare with; on release 1.0's
build, on a faster machine and 10 threads, the whole functional ECO stage
took 33 minutes.

Sign-off, and what has not run
------------------------------

The ``make`` reached its sign-off part. ``signoff run
signoff/rld_channel.toml`` on the final build, at 5e7ef0a, ran from 04:48
to 05:00 with nothing beside it and ended ``SIGNOFF PASS rld_channel``, 29
passed (setup +103.5 ps at SS, hold +8.2 ps at FF, the figures of the
23c35d3 run on the same partition build). The top's ``signoff run
signoff/llanidloes_rld.toml`` then started at 05:00, at ddc4eb0, on the committed top
views of e3f8fca (``rebuilt`` 4 of 4) and was stopped at 05:16, after
15 minutes, so that nothing runs past the end of the session. By then
lock, rebuilt, size, placement, design, grid, bench (21 of 21), structure,
coverage, equiv, macros, crossings, parasitics, corners and lvs had
passed, and two items had failed::

    FAIL  electrical   7 of 13 items passed, 559 s
            fail slew/func/SS: 1 pins over; worst u_ring_clk_mux/u_mux/A1 0.3838 ns (at most 0.32)
            (the same pin in both modes, 0.3485 ns at TT and 0.3316 ns at FF)
    FAIL  slack        38 of 39 items passed, 568 s
            fail hold/shift/FF: -0.000464 ns (at least 0), res_ready to u_result/res_valid$_SDFF_PN0_/D; 1 of 29189 endpoints miss, by 0.000464 ns in all

The slew miss is on input A1 of the top's ring clock mux, at every corner
and in both modes; the hold miss is a port path in shift at FF, 0.5 ps
short, where the last sign-off of the RTL before b411c41 read +0.4 ps.
Neither had been looked into by then; routing, rtl, constrained, clocks,
exceptions, sdc, power, drc and the rest did not run. The next section
takes both up on the same build.

Weaknesses found on the way:

- On the top the stepped ECO route saved less than on the partition: each
  stage's first repair step took as long as its first pass (25 to 30
  minutes on 14 threads, with all threads busy throughout), however few the
  markers (126 to 829). Why the step works over the whole top, where on
  the partition it took a third of the first pass, was not found.
- The final database read +3.1 ps of hold at FF in the flow's own timing,
  against +5.1 ps at the end of the last hold ECO's session; which path it
  was is not recorded. After the fifth ECO stage (below) the final reads
  +5.1 ps, its worst path a scan hop inside the solver
  (``queue_com[97]`` to ``queue_com[68]``), which that stage had buffered
  for shift.
- The twelve bench runs took 41 s together at the top on a loaded machine,
  over the 40 s that sign-off advises for gate-level and mutant runs.
- In ``reset_core``, quadrant 0's sender can hold a credit when the
  mid-traffic core reset ends and send a checked word in the first 6
  ``ev_clk0`` cycles, where the interface allows a word to be dropped. The
  run passes with its present timing; with a longer wait placed earlier in
  the run, two events were lost and it failed. The test data
  (``model/gen_cases.py``) gives the other quadrants an idle gap there but
  not quadrant 0.

The fifth ECO stage and both sign-offs
--------------------------------------

In the next session the build folder was back and the clone was gone; a
new clone at bb4848e was linked to it. Before any stage ran, the stamps of every stage were
computed again: none changed. Two dates still started stages: the
functional ECO's stamp bore a date newer than its database, and the
partition's finish after its shift ECO depended on its script and SDC by
date. ``make final-top`` therefore ran the partition's finish, GDS and
views again (06:27 to 06:29; the views came out equal, byte for byte, to
those the top's stamps hold) and had started the top's functional ECO
when it was stopped. The functional ECO's database was given its stamp's
date again, and af2b261 makes the partition's finish wait on a content
stamp.

Causes of the two misses, read on the final database with sign-off's
parasitics:

- ``ring_clk`` reaches only ``u_ring_clk_mux/u_mux/A1``, 148 um east of the
  pin (pin at x 0, y 37.1 um; mux input at 147.8, 29.2 um), with 42.1 fF of
  wire. The pin itself reads 135 ps of slew at SS from the SDC's driving
  cell, and A1 384 ps: the wire's delay sets most of it. The placer left the
  mux between the ring pins and the ``scan_clk`` wire from the core clock
  mux, and the flow's slew repair leaves clock nets alone.
- ``res_ready`` to ``u_result/res_valid`` in shift at FF: the flow's own
  timing of the final database, with its own SPEF or with sign-off's, reads
  the same -0.46 ps as sign-off. The shift ECO had left +5.1 ps; the two
  clock trims after it (electrical and last hold ECO) moved the register
  that is the shift ports' reference and the solver's leaves. The next
  endpoints read +2.5 to +5.1 ps (``scan_in`` ports into the banks).

Commit 6558326 added ``6_5_eco_shift_hold`` (``eco_shift_hold.tcl``) after
the last hold ECO: shift hold at FF with the 5 ps margin of the other hold
stages, and a SLVT ``BUFx16f`` halfway along the ``ring_clk`` net. The
stage, run by ``make final-top THREADS=4 ROUTE_THREADS=14`` from 06:31 with
the partition's sign-off beside it from 07:03:

=================== ======================================================
stage               result
=================== ======================================================
shift hold ECO      hold -0.5 -> +5.0 ps at FF by 3 hold buffers, and the
                    repeater (placed at 74.0, 33.2 um before legalizing):
                    4 new cells, 13 nets rerouted. Its first run's route
                    (first pass 22.7 minutes, 88 markers) stopped on the
                    scan input of ``u_bank6/u_pipeline0.update_old[4]``
                    without an access point (DRT-1231); the second run,
                    with that cell's nets rerouted too, 07:05 to 08:12:
                    first pass 22.4 minutes, 110 markers; first repair
                    step 29.3 minutes, 29; three more 1.2 minutes, 0
                    markers, every rerouted net with wires
final               setup +18.1 ps at SS, hold +20.0 / +5.1 ps at SS / FF
                    (the flow's own timing); GDS merged at 08:20
hand-off            08:34 to 08:42 (``make handoff-views THREADS=8``): 11
                    top and 10 partition views pass their check; the
                    partition's views and the top's abstract equal the
                    committed ones, the top's three timing views were
                    committed (06c0c2a)
=================== ======================================================

Sign-off on that build:

- ``signoff run signoff/rld_channel.toml -j 2 --record`` at af2b261 (the
  doc change of d6600e1 not yet committed), 07:03 to 08:30 beside the
  ECO's route: ``SIGNOFF PASS rld_channel``, 28 passed (record N/A, as a
  recording run); setup +103.5 ps at SS, hold +10.0 ps func and +8.2 ps
  shift at FF, the figures of its earlier sign-off; bench 17 of 17 took
  47 s in all.
- ``signoff run signoff/llanidloes_rld.toml -j 12 --record`` at 5dc7045,
  08:42 to 08:53, was stopped after 10 minutes: electrical and slack had
  failed only on the two pending rows, with nothing left under them, so the
  rows went (5c6a5c1).
- The same at 5c6a5c1, 08:54 to 09:42: ``SIGNOFF PASS llanidloes_rld``,
  30 passed (frozen, antenna, faults and record N/A). Setup +18.1 / +98.2 /
  +132.7 ps at SS / TT / FF, hold +20.0 / +13.4 / +5.1 ps functional and
  +20.0 / +13.4 / +4.1 ps in shift; slew passes at every corner; 0 router
  and 0 DRC violations beyond 128,153 stock markers; 639.7 mm of wire,
  954,446 vias; drop 1.80% (12.61 mV), 109.8 mW; coverage 99.7% / 99.3%,
  mutants 90% (27 of 30), control 100%. runs/signoff.csv holds its figures
  (02bca48).

``make project-checks THREADS=3``, 08:43 to 09:22 beside the top's
sign-off: clock report 16 of 16 (skew within the top 47.6 ps, to the
partitions 89.2 ps; runs/clock_report.rst, 45d45be), level metrics at both
levels, scan shift 24 of 24 chains at the pins and 4 of 4 in the partition,
the four-state reset check and the clock gate check pass. Flat timing fails
1 of 34 checks: in shift at FF the partitions' own paths read
+4,546.2 ps flat and +4,540.4 ps alone, 5.8 ps apart against 5. The worst
is the lockup latch ``scan_lockup0_1`` into
``u_ingest/u_write_pointer_sync/stage1_q[0]``, launched on the falling
edge through the partition's ring clock tree and captured on the rising
one through its core clock tree. Alone, the partition's shift SDC gives the
falling edge 21 ps of late source latency. Flat, the top's fall reaches
the partition's tap (``trunk_tap_5``) 45.2 ps after its rise, and 33.9 ps
of that is credited back as common path, which leaves about 11 ps. The
top's own paths and the port budgets' references agree flat and
hierarchically to 0.0 ps. Not mended on this layout: it would change the
partition's shift SDC, which its sign-off and views read.

The layout picture (runs/llanidloes_rld_repairs_route.png) is of this
final database (ef034af).

Weaknesses found on the way:

- The ring clock mux stays 148 um from its pin on a path that runs out
  and back; the repeater mends the slew without moving it, and the tree
  step still places it so on the next layout.
- The stepped ECO route's first repair step took 29.3 minutes for 110
  markers over four new cells, as on the earlier stages.
- Shift hold at FF reads +4.1 ps at sign-off, where the stage left
  +5.0 ps before its route.

