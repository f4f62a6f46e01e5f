llanidloes-rld release 1.0
==========================

Release 1.0 is the photon-lifetime engine ``llanidloes_rld`` in the ASAP7
kit at 1.0625 GHz, handed over as GDS, abstracts, timing models, netlists,
parasitics, constraints and a per-region clock report, for the top and for
its channel partition ``rld_channel``. Every figure below comes from the
release run unless another run is named.

Release 1.0 is not signed off. The block counts as signed off only when one
``make signoff`` from a clean checkout gives ``SIGNOFF PASS`` at both
levels and every one of the project's own checks passes. In the release
run two of those checks miss (the clock report's insertion at SS and flat
timing, below), so ``make signoff`` exits with an error, and the top's own
verdict within the run was a failure on its older committed models. Each
level passes its own ``signoff run`` on the release build once the top's
models of that build are committed.

The RTL has changed since release 1.0, at both levels (b411c41): a core
reset keeps a ring acknowledge already on its way, with its response data,
a read-out lasts until the solver holds no pixel of the frame, and the
bank's and sequencer's protocol assertions are back. Release 1.0's layout
is of the earlier RTL, and no release of the current RTL exists yet. The
views under ``views/`` are now those of the current RTL's first layout
with the top's fifth ECO stage (flow of 6558326), which passes
``signoff run`` at both levels on its build and seven of the eight project
checks, flat timing failing one of its 34 (README, Targets;
runs/llanidloes_rld_repairs.rst). That build is not one ``make signoff``
from a clean checkout, so ``signoff/pending`` holds the row
``make_signoff`` until one passes. One ``make signoff`` of e79303a from a
clean checkout, run on two other machines, missed the top's functional
setup at SS (-16.8 ps, ``res_ready`` to ``u_result/res_valid``) and its
record item. That miss stands: it was not mended where it occurred, and
why those builds differ from the ones here was not found.
runs/llanidloes_rld_setup_guard.rst gives the flow's change of d0eeeb3 and
a clean build of it here, on which sign-off's slack check passes at the
recorded figures; on that build the change altered no outcome, so it is
not shown to mend the miss. The last ECO stage has since been given a
timing of its own result's functional setup at SS, with runs again while
an endpoint is below 0 ps (doc/flow_back.rst, ECO stages), which no whole
build has run yet.

Release run
-----------

One ``make -j2 signoff THREADS=4 ROUTE_THREADS=10`` in a fresh clone of
the repository with ``build/`` linked to an empty folder, flow of commit
00292eb (started at b8455d9 and moved to 00292eb before the top's first
ECO stage, a move that touched only the ECO scripts; the record
runs/llanidloes_rld_release.rst gives the stages, their times and why the
build equals one started at 00292eb). The top's timing models of that
build were then committed (d0f0181) and the pending list brought to it
(91a7f7e), and both levels were signed off again on the same build at
91a7f7e, with and without the release bars.

Contents
--------

=============================== ==================================================================
item                            content
=============================== ==================================================================
RTL                             ``rtl/``, frozen at 835e2f8 with the changes listed in
                                doc/plan.rst (the partition's single scan clock entry, the
                                clock mux of named cells, the top's 24 scan ports)
constraints                     ``constraints/``: the functional and shift SDC of each level
flow                            ``flow/``: synthesis, floorplan, power grid, placement, clock
                                tree, routing and the ECO stages of both levels, run by
                                ``make signoff``
views                           ``views/``: the LEF abstract and the Liberty models at SS, TT
                                and FF of both levels, written by ``make handoff-views`` from the
                                release build
hand-off                        ``build/handoff/`` after ``make handoff``: GDS, LEF, Liberty per
                                corner, netlists with and without fill, SPEF, the SDC of each
                                mode and the clock report (doc/integration.rst, Views)
clock report                    runs/clock_report.rst
integration notes               doc/integration.rst
=============================== ==================================================================

Sign-off verdicts
-----------------

===================== =========================================== ===========================================
level                 ``signoff run --release`` at 91a7f7e        ``signoff run`` within the release run
===================== =========================================== ===========================================
``rld_channel``       SIGNOFF PASS, 29 passed                     SIGNOFF PASS, 29 passed
``llanidloes_rld``    SIGNOFF PASS, 31 passed                     SIGNOFF FAIL, 29 passed: ``rebuilt`` (the
                                                                  committed models of the earlier e36cbfd
                                                                  top) and ``clocks`` (only the pending row
                                                                  of the clock-pin slew at TT, under which
                                                                  nothing failed any more)
===================== =========================================== ===========================================

A plain ``signoff run --record`` of the top at 91a7f7e on the same build
also ends ``SIGNOFF PASS llanidloes_rld``, 30 passed, and wrote
runs/signoff.csv. Not applicable at the top: ``frozen`` (nothing frozen),
``antenna`` (the kit has no antenna rules), ``faults`` (none listed).

The project's own checks, run by ``make signoff`` after both sign-offs,
pass 6 of 8: level metrics of both levels, scan shift of every chain, the
four-state reset check and the clock gate check pass; the clock report
misses the insertion at SS by 0.1 ps and flat timing fails 5 of its 24
checks. Both stand in ``signoff/pending`` (Open items below), so ``make
signoff`` exits with an error. Sign-off does not judge those two keys.

Figures
-------

Partition ``rld_channel`` (four copies in the top):

============================== ===============================================
figure                         release run
============================== ===============================================
cells                          26,471 synthesized, 23,406 logic, 25,667 placed
die, core                      58.428 x 115.020 um (6,720.4 um2), core
                               56.268 x 112.860 um (6,350.4 um2)
utilization, plan's count      57.8% (plan 58%)
setup func SS / TT / FF        +104.8 / +191.7 / +236.5 ps, TNS 0
hold func SS / TT / FF         +32.5 / +18.8 / +10.0 ps
hold shift SS / TT / FF        +28.1 / +18.8 / +9.3 ps
clock-pin slew at TT           59.6 ps (limit 60)
static drop, power             0.17% (1.22 mV), 3.00 mW at the workload
DRC, LVS                       0 beyond 12,879 stock markers; pass
coverage, mutants              99.1% lines, 98.5% branches; 100%, control 100%
SLVT share                     0%
============================== ===============================================

Top ``llanidloes_rld``:

============================== ===============================================
figure                         release run
============================== ===============================================
cells                          89,451 synthesized, 83,927 logic, 95,446 placed
die, core                      439.344 x 220.320 um (96,796 um2), core
                               435.024 x 216.000 um (93,965 um2)
utilization, plan's count      52.7% placed, 53.7% final (plan 52%)
setup func SS / TT / FF        +16.9 / +111.8 / +148.2 ps, TNS 0
hold func SS / TT / FF         +22.0 / +13.7 / +4.7 ps
setup shift SS / TT / FF       +4,470.2 / +4,521.7 / +4,553.2 ps
hold shift SS / TT / FF        +22.0 / +13.7 / +4.7 ps
clock-pin slew at TT           34.8 ps (limit 60)
routing                        0 violations; 640.5 mm, 959,136 vias, M2 to M7
static drop, power             1.27% (8.88 mV), 109.5 mW at the workload
DRC, LVS                       0 beyond 127,996 stock markers; pass
coverage, mutants              99.7% lines, 99.4% branches; 90% (27 of 30),
                               control 100%
SLVT share                     0.6% (584 cells, clock tree and SRAM clock
                               buffers)
scan                           8 chains of 1,676 to 1,683 flops at the top,
                               24 at the block's pins
============================== ===============================================

Clock of the top, ``core_clk`` from the block's pin (runs/clock_report.rst):

======================================== ======== ======== ======== ==========
figure (ps)                              SS       TT       FF       limit
======================================== ======== ======== ======== ==========
trunk spread at the 14 gate inputs       19.8     9.4      19.1     20
insertion to top flops and SRAM pins     350.1    281.6    245.0    350
insertion to partition flops             398.2    310.2    260.6    595
skew within the top                      41.5     52.5     64.4     80
skew between top and partition flops     89.6     81.1     80.0     100
======================================== ======== ======== ======== ==========

99.65% of the ``core_clk`` flops sit behind a regional gate (limit 95%).

Rebuilding the views
--------------------

From a clean checkout, with ``build/`` a link to an empty folder::

    make -j2 signoff THREADS=4 ROUTE_THREADS=10
    make handoff-views

The first command builds both levels to GDS with every ECO stage, writes
the hand-off views, runs ``signoff run`` on each level and the project's
own checks; the second copies the LEF and Liberty views into ``views/``.
The detailed router's result depends on its thread count, so the counts
above are those of the release; with others the layout differs and the
committed views no longer match (sign-off's ``rebuilt`` check).
The machine must not be oversubscribed either. In a clean clone of 89883e3
started beside an eight-thread test run, the partition's tree step came
out with two cells mirrored the other way (the placer's mirroring step),
and every later stage differs from there; started alone, the same
clone's top placement equalled, byte for byte, a second run of that stage
from the working checkout.

Open items
----------

These are release 1.0's open items, with its figures. Both pass on a build
of the flow after it, from a clean clone of 89883e3 (the clock report at
341.9 ps of insertion at SS, flat timing in all 34 checks;
runs/llanidloes_rld_scan_clock.rst), and have left ``signoff/pending``,
where the release run of that flow (``make_signoff``) stands until it passes.

``top_clock_insertion``
    The project's clock report of the release build reads 350.1 ps of
    insertion at SS at the solver's latest register, against the plan's
    350 ps; every other clock figure passes at SS, TT and FF. The
    electrical ECO's clock trim holds that figure to 349 ps on the
    extracted parasitics and stopped at 350.0 ps, with the trunk spread at
    19.8 ps of 20 at SS and 17.4 ps of its 17 at FF, where no single
    threshold-voltage step lowered the sum of the excesses; the later
    repairs and routes added 0.1 ps. Three clock builds, each on a
    different cause (runs/llanidloes_rld_clock_budget.rst,
    runs/llanidloes_rld_clock_third.rst, runs/llanidloes_rld_sram_clock.rst),
    brought the figure from 530 ps to 349.5 ps (e36cbfd) and 350.1 ps here.

``flat_timing``
    Flat timing of the release build fails 5 of the project's 24 checks:
    hold on the ``ring_out_*`` ports reads -15.4 and -24.1 ps at SS and FF
    flat, and setup from ``res_ready`` -3.8 ps at SS flat, where sign-off
    passes both against the ports' budgets (the flat run and sign-off
    reference those budgets differently); shift setup inside the
    partitions reads 7.0 and 14.4 ps less flat than alone, on paths of
    some 4.6 ns of slack. The top's own paths agree flat and with the
    models. The partition's models give each input's hold as one number
    computed with an ideal clock edge; on the e36cbfd build that hid
    12.5 ps of hold on partition 0's ring input (doc/integration.rst,
    Views). A chip flow that times the block through those models needs
    hold margin on the partitions' inputs, or flat timing.

Further weaknesses, not sign-off items:

- The detailed router's result depends on its thread count; the committed
  views hold only for ``THREADS=4`` and ``ROUTE_THREADS=10``.
- Two detailed routes side by side need more than the machine's 47 GB.
- The SRAM macro has a typical view only and an empty layout in the GDS;
  the chip must place the memory's own layout.
- Mutants: sign-off's mutation run on the top keeps three survivors of 30
  (90%, bar 85%). Two (bank 2's gated clock inverted, bank 4's gate enable
  held at 1) show nothing at the ports and fail the project's clock gate
  check (``scripts/gate_check.sh``); the third (the log2 exponent offset)
  cancels in the log difference (runs/llanidloes_rld_closure.rst,
  Mutants).
