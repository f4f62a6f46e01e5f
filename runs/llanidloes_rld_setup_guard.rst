A clean build with the setup guard in the shift hold ECO
========================================================

The build: one ``make -j2 signoff THREADS=4 ROUTE_THREADS=12`` (the
Makefile's thread counts) from an empty build folder, in a clone of
d0eeeb3. It started at 07:33 on 2026-12-29 in one session and was stopped
by that session's end during the top's functional ECO (6_1). In the next
session a new clone of d0eeeb3 was linked to the same build folder; before
any stage ran, ``make -n`` computed every finished stage's content stamp
again and none changed, so the same command, from 14:41, went on from the
functional ECO with its source database (``5_3_fill.odb``).

Why the build was run
---------------------

``make signoff`` of e79303a from a clean checkout, run on two machines,
failed on two items that the pending list did not hold::

    llanidloes_rld:slack:setup/func/SS: -0.016832 ns (at least 0), res_ready to u_result/res_valid$_SDFF_PN0_/D; 1 of 29402 endpoints miss, by 0.01683 ns in all
    llanidloes_rld:record:setup_slack_ns: -0.016832, recorded as 0.018079 (within 0.0188)

The path is a port path: ``res_ready`` through its input buffer, an OR2
and an AOI21 of ``u_result`` into ``res_valid``. Its functional setup at SS
is set by the port budget, and in shift at FF it needs hold. The last ECO
stage of the top of e79303a (``6_5_eco_shift_hold``) repairs shift hold at
FF in a session that holds the shift SDC alone, where the path has
microseconds of setup, so nothing kept its hold buffers within the
functional setup at SS. The figures in runs/signoff.csv came from a build
that was not one ``make``: its detailed route ran on 14 threads (the
Makefile's default is 12), and its fifth ECO stage ran on the fourth
stage's database in a later session (runs/llanidloes_rld_repairs.rst, The
fifth ECO stage and both sign-offs). Which of the fifth stage's buffers
the clean builds put on the path was not read: their databases were not
at hand.

On the placed top of this build (ideal clocks, placement parasitics), the
path read +149.1 ps of functional setup at SS and +35.4 ps of hold in
shift at FF, with the flow's own timing.

The change, d0eeeb3
-------------------

The shift hold ECO now runs in two sessions (doc/flow_back.rst, ECO
stages). ``setup_guard.tcl`` times the functional SDC
at SS and FF on the stage's source and writes
``6_5_eco_shift_hold.guard``: every endpoint under 150 ps of functional
setup at SS, with that setup, and the 95th percentile over the top's LVT
and RVT buffers of a buffer's late delay at SS over its early delay at FF
(derates 1.05 and 0.95). ``eco_shift_hold.tcl`` then gives each listed
endpoint, in shift at FF, a max delay that leaves it its functional setup
at SS less 5 ps, divided by that ratio, and repairs hold with no setup
margin, so a hold buffer goes only where that setup stays at 0 or above.

Tried first and not used:

- Both modes in one session (``define_scene`` with ``set_mode`` and
  ``read_sdc`` for each mode, in that order, which this OpenROAD needs).
  The shift SDC's ``at_mean_arrival`` found no clock across modes; with a
  wrapper that found it, the timer stopped on a segmentation fault in
  ``ArrivalVisitor::enqueueRefPinInputDelays``, the input delays with a
  reference pin, in a test on the partition's ``5_1_cts.odb``.
- The hold repair's own setup margin: ``repair_timing -hold`` inserts
  nothing at an endpoint whose setup is under its hold deficit (no partial
  repair), so a setup limit alone leaves such a hold miss open.

Both sessions ran once as a test outside the build, on the placed top
(ideal clocks): ratio 2.80 from the buffer arcs, 398 endpoints listed, and
384 hold buffers inserted in shift at FF. That test says nothing of a
routed top, where the clock tree moves the shift ports' reference.

The build, stage by stage
-------------------------

Times are of 2026-12-29. Setup and hold are the flow's own timing (setup
at SS, hold at SS / FF).

=================== ======================================================
stage               result
=================== ======================================================
partition           synthesis to the detailed route (48.8 minutes on 4
                    threads, 0 violations), final, GDS, shift ECO (106
                    hold buffers, 205 nets; its first run stopped on a
                    pin without an access point, the second routed with
                    0 violations in 23.0 minutes), views by 09:40; its
                    hand-off LEF and Liberty came out equal, byte for
                    byte, to the committed views
top to the route    placement 07:52; tree 09:55 (setup -9.9 ps, hold
                    +12.9 / +6.3 ps); global route 10:08 (setup -2.5 ps,
                    hold +14.3 / +0.1 ps); detailed route on 12 threads,
                    10:09 to 11:32 (75.1 minutes, 0 violations, 951,724
                    vias); fill and extraction 11:36 (setup -13.5 ps,
                    TNS -31.3 ps, hold +5.6 / -9.6 ps)
functional ECO      14:41 to 15:50: trunk spread 17.4 -> 4.0 ps at SS,
                    21.5 -> 18.5 ps at FF; hold -7.8 -> +5.1 ps by 28
                    hold buffers, 44 new or resized cells; route: first
                    pass 383 markers after 23.7 minutes, first repair
                    step 134 after 30.0 minutes, 0 after four more
shift ECO           15:50 to 16:54: hold in shift at FF -15.4 -> +5.1 ps,
                    64 new or resized cells, 126 nets rerouted; route:
                    first pass 126 markers after 19.0 minutes, first
                    repair step 22 after 29.0 minutes, 0 after three more
electrical ECO      16:54 to 18:14: clock trim (spread 18.2 ps at SS,
                    16.9 ps at FF, latest register 340.1 ps, top to
                    partition skew 92.7 ps); 54 slew misses; setup -17.0
                    -> +5.5 ps; 8 hold buffers; 88 new or resized cells,
                    148 nets rerouted; route: first pass 829 markers after
                    23.5 minutes, first repair step 420 after 30.9
                    minutes, 0 after four more (7.9 minutes)
last hold ECO       18:14 to 18:22: clock trim (spread 19.5 ps at SS,
                    16.2 ps at FF, latest register 341.3 ps); hold
                    +5.1 ps, setup +18.1 ps; no new cell, no route
setup guard         18:22 to 18:27 (``6_5_setup_guard``, 4 threads):
                    21,944 buffer arcs, late SS over early FF median 2.48,
                    95th percentile 2.81, highest 3.87; 621 endpoints
                    under 150 ps at SS, the worst 18.1 ps;
                    ``u_result/res_valid$_SDFF_PN0_/D`` at 49.5 ps
shift hold ECO      from 18:27: the 621 endpoints in 377 limit groups;
                    hold in shift at FF -0.5 -> +5.0 ps by 3 hold buffers,
                    and the ``ring_clk`` repeater: 4 new cells. The least
                    shift setup under the limits fell from 4.6 ps (an SRAM
                    address pin, untouched) to 3.7 ps at
                    ``u_result/res_valid``, which by the ratio leaves it
                    about 15.4 ps of functional setup at SS. The first
                    run's route (first pass 23.5 minutes, 88 markers)
                    stopped on the scan input of
                    ``u_bank6/u_pipeline0.update_old[4]`` without an
                    access point (DRT-1231), as on the recorded build;
                    the second run, with that cell's nets rerouted too
                    (13 nets), from 19:01: first pass 110 markers after
                    23.8 minutes, first repair step 29 after 26.9
                    minutes, 0 after three more; 954,446 vias
final               20:06 to 20:12: setup +18.1 ps at SS, hold +20.0 /
                    +5.1 ps at SS / FF, the flow's own timing of the
                    extracted top
=================== ======================================================

Up to the shift hold ECO's edits, every figure above equals the one that
the recorded build gave on 14 threads (runs/llanidloes_rld_repairs.rst,
The top from its detailed route on): the route's via count and wire per
layer, the timing after extraction, each ECO's buffers, new cells, nets
and marker counts.

Partition sign-off
------------------

``signoff run signoff/rld_channel.toml -j 3 --out`` a folder of its own,
at d0eeeb3, 14:57 to 15:45 beside the top's functional ECO (the
partition's hand-off built first, 14:46 to 14:57, on 3 threads)::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  slack        33 of 33 items passed, 708 s
    PASS  drc          3 of 3 items passed, 2326 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rld_channel: 29 passed; not applicable: frozen, macros, antenna, levels, faults

Setup +103.5 / +188.8 / +235.4 ps func at SS / TT / FF, hold +31.6 /
+18.6 / +10.0 ps func and +28.7 / +18.3 / +8.2 ps shift: the recorded
figures.

What this build shows
---------------------

Every stage of this build, the shift hold ECO's 3 buffers, marker counts
and via count included, gave the counts and figures of the recorded build,
whose shift hold ECO ran without the guard; its final database reads the
recorded build's setup (+18.1 ps at SS) and hold (+20.0 / +5.1 ps) in the
flow's own timing. The guard limited the stage (the least shift setup
under its limits 3.7 ps, at ``u_result/res_valid``) but, by these counts
and the hand-off views below, did not change what it inserted. So this
build does not reproduce the -16.8 ps of the clean builds of e79303a, and
why those builds differ from this one and from the recorded build, with
the same flow and thread counts, was not found: their databases and logs
were not at hand.

Hand-off and the top's slack check
----------------------------------

The same ``make`` built the top's hand-off by 20:20 (11 views pass their
check). Its LEF and three Liberty views, and the partition's, equal the
committed ``views/`` byte for byte.

``signoff run signoff/llanidloes_rld.toml --only slack -j 4 --out`` a
folder of its own, at 3e1e1cf, 20:19 to 20:30 beside the ``make``'s
partition sign-off::

    FAIL  slack        39 of 40 items passed, 540 s
            fail pending/setup/func/SS: nothing fails under the pending row llanidloes_rld:slack:setup/func/SS: remove the row
    figures: period_ns=0.941 setup_slack_ns=0.018079 hold_slack_ns=0.004144

Every timing item passes; the one failure is the pending row of this
item, which nothing fails under, and which went with the record's row
(the record holds the same 0.018079 ns). The run is no sign-off: the
other checks were left out.

The make's sign-off
-------------------

The same ``make``, at d0eeeb3's content for every file that it reads
(the commits after it change only the README, signoff/pending and runs/),
then ran ``signoff run`` on each level with sign-off's default cores:

- ``signoff/rld_channel.toml``, 20:20 to 20:31: ``SIGNOFF PASS
  rld_channel``, 29 passed, record 18 of 18.
- ``signoff/llanidloes_rld.toml``, 20:32 to 21:20, at 3e1e1cf for the
  pending list: ``SIGNOFF PASS llanidloes_rld``, 31 passed (frozen,
  antenna and faults N/A), record 18 of 18, rebuilt 4 of 4. Setup
  +18.1 / +98.2 / +132.7 ps func at SS / TT / FF; hold +20.0 / +13.4 /
  +5.1 ps func and +20.0 / +13.4 / +4.1 ps shift; 0 DRC violations beyond
  128,153 stock markers; 639.7 mm of wire, 954,446 vias; drop 1.80%
  (12.61 mV), 109.8 mW; mutants 90%, control 100%. Every figure equals
  the record in runs/signoff.csv, which therefore stays as it is.

``make project-checks``, the last part of the ``make``, 21:20 to 21:53:
clock report 16 of 16 (its report equals the one in runs/clock_report.rst
line for line), level metrics at both levels, scan shift 4 of 4 chains in
the partition and 24 of 24 at the top, the four-state reset check and the
clock gate check pass; flat timing fails 1 of 34, as on the recorded build:
in shift at FF the partitions' own paths read 5.8 ps better flat than
alone, against 5 (signoff/pending, ``flat_timing``). The ``make`` therefore
ends with an error, after both levels' ``SIGNOFF PASS``. The functional
setup at SS of ``u_result/res_valid`` after the shift hold ECO was
estimated by the guard's ratio only, not read on its own.
