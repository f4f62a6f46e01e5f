The shift hold ECO times its own result: a clean build on another machine
========================================================================

Why
---

One ``make signoff`` of e79303a from a clean checkout, run on two machines
other than the ones of the records here, ended with::

    llanidloes_rld:slack:setup/func/SS: -0.016832 ns (at least 0), res_ready to u_result/res_valid$_SDFF_PN0_/D; 1 of 29402 endpoints miss
    llanidloes_rld:record:setup_slack_ns: -0.016832, recorded as 0.018079 (within 0.0188)

The setup guard of d0eeeb3 (runs/llanidloes_rld_setup_guard.rst) limits
the last ECO stage's hold buffers by an estimate: each endpoint's
functional setup at SS before the stage, less 5 ps, divided by the 95th
percentile of a buffer's late SS over early FF delay (2.81; the highest
arc read 3.87). Rerouted wire is not in it, and the stage never timed the
functional setup at SS of its own result. On the clean build of d0eeeb3
the guard changed no outcome, so it is not shown to mend the miss above,
which stays listed as a miss (README, Status; signoff/pending,
``make_signoff``).

The change
----------

c4efdea: after each run of the ECO (``eco_shift_hold.tcl``), a session of
its own (``setup_check.tcl``) times the functional SDC at SS on the stage's
routed and extracted result. Every endpoint below 0 ps is printed and
appended to ``6_5_eco_shift_hold.hold_off``, and the session ends with
exit code 4; the make recipe then runs the ECO again from the same source,
with each listed endpoint's limit set to leave at most 0.1 ps of setup in
shift at FF, so that no hold buffer adds delay on a path into it. At most
three runs; a third that still leaves an endpoint below 0 ps fails the
stage with the check's figures. The check stops with an error on a missing
database or SPEF and where the least setup of the paths it lists differs
from the timer's worst. The stage's stamp hashes ``setup_check.tcl``.

Tests of the change
-------------------

``make setup-check-test`` (5bad55e; ``scripts/setup_check_test.sh``) on the
placed top of the build below, whose clocks, propagated through the tree
that is not built yet, leave the functional setup at SS far below 0::

    PASS  limit 0: exit 4, worst -6235.6 ps, 6034 endpoints listed, 6034 printed
    PASS  limit -6236.6 ps: exit 0
    PASS  no SPEF: exit 1
    PASS  guard: held endpoint 0.022 ps (0 to 0.1), listed endpoint 40.873 ps ((120 - 5) / 2.81 = 40.93, rounded down by up to 0.1)
    PASS  guard with an unknown held endpoint: exit 1

With a copy of the scripts in which the check's exit code 4 was 0 and the
hold-off room 1.0 ps, the same test failed the first and the fourth case
(the copy was then put back).

``setup_check.tcl`` on the routed and extracted top of the build below
(``5_3_fill.odb``, before any ECO; by hand, 2 threads)::

    setup check: 5_3_fill.odb, functional setup at SS: worst -13.5 ps, limit 0.0 ps
    setup check: u_bank7/u_sram1/u_macro/addr_in[6] at -13.5 ps
    setup check: u_bank5/u_sram0/u_macro/addr_in[1] at -8.4 ps
    setup check: u_bank7/u_sram0/u_macro/addr_in[5] at -6.1 ps
    setup check: u_bank5/u_sram1/u_macro/addr_in[1] at -3.3 ps
    setup check: 4 endpoints below the limit, appended to .../hold_off

exit code 4; the worst and the sum (-31.3 ps) equal the fill stage's own
worst slack and total negative slack.

The build
---------

The machine of this session is a new one: 15 cores (``lscpu``: AMD EPYC,
AVX and AVX2, no AVX-512), with an empty ``/var/cache``. One ``make -j2
signoff`` (the Makefile's thread counts, ``THREADS=4``,
``ROUTE_THREADS=12``) started at 06:24 on 2026-12-30 in a clone of e778f73
with ``build/`` linked to an empty folder. At 07:20 the clone moved to
5bad55e; of the files that it changes, only the top's last ECO stage
reads any. The running ``make`` had read the old recipe of that stage, so
it was stopped at 08:19, during the fill stage that follows the detailed
route, and the same command started again from the stamps; the fill
stage ran again from ``5_2_route.odb``.

=================== ======================================================
stage               result (times of 2026-12-30)
=================== ======================================================
partition           views by 07:22 (about twice as fast as the recorded
                    build); the partition's shift ECO stopped once on a
                    pin without an access point and ran again, as on the
                    recorded build. Its build LEF equals the committed
                    one; its three build Liberty views hold the same
                    lines as the committed ones in another order (below)
top synthesis       88,631 cells in the flow's unit report (16 of them
                    neither LVT nor RVT); sign-off counted 88,615 on the
                    recorded build, by its own count
top placement       06:34: setup at SS -116.2 -> +4.6 ps at ``res_valid``,
                    90,504 cells, as recorded
tree                07:30: setup -9.9 ps, hold +12.9 / +6.3 ps, 3,265 hold
                    buffers, as recorded
global route        07:37: 800,675 um, setup -2.5 ps, hold +14.3 / +0.1 ps,
                    as recorded
detailed route      07:37 to 08:17 on 12 threads: 0 violations,
                    639,449 um, 951,724 vias, as recorded
fill                setup -13.5 ps (TNS -31.3 ps), hold +5.6 / -9.6 ps, as
                    recorded
=================== ======================================================

So far this machine repeats the recorded builds figure for figure.

The order of the partition's build views
----------------------------------------

``write_timing_model`` writes the timing groups of some pins in an order
that changes from run to run (flow/handoff.mk); the hand-off sorts them
(``scripts/handoff_liberty.py``), but the views that the top's back end
reads (``build/rld_channel/views``) are not sorted. On this build they
differ from the committed, sorted views in the order of the clock pins'
``min_clock_tree_path`` and ``max_clock_tree_path`` groups and of the
groups of pins with several related pins; sorted, they equal the committed
views byte for byte. Whether the order moves the top's results was tried
on the global route stage, which repairs slew and setup: run outside the
build from this build's ``5_1_cts.odb`` once with the views as built and
once with them sorted (4 threads each), both logs (less their times) and
both databases came out equal to each other and to the build's own
``5_2_global_route.odb``, byte for byte. The stages with hold repair were
not tried this way.
