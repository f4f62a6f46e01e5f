Release run
===========

The release run built both levels from a fresh clone of the repository,
with ``build/`` a link to an empty folder, by one command::

    make -j2 signoff THREADS=4 ROUTE_THREADS=10

It started at 10:01 UTC at commit b8455d9 and ended at 14:08 UTC
(``time``: 247 min 6 s of wall time, 1,790 min of user time). At 10:46, while the top's detailed route ran and
before its first ECO stage, the clone was moved to commit 00292eb. That
commit changes only ``flow/llanidloes_rld/eco.tcl``, ``eco_common.tcl``
and ``eco_electrical.tcl`` (the SRAM clock buffers move from the
electrical ECO to the functional one, runs/llanidloes_rld_sram_clock.rst),
which no stage that had started reads. Every stage's stamp holds the
hashes of its inputs' content, and each ECO stage's stamp was written when
that stage began, after the move, so the build is the one that a run
started at 00292eb gives at these thread counts. The flow of the release
is therefore 00292eb.

Two earlier starts did not finish. The first, at 6abe0db, stopped at the
top's tree: in a parallel make from an empty folder the top's placement
(on the placed partition's views) ended before the partition's route, and
the tree's stamp found no routed view; 170bbed makes every stage from the
tree on wait for the routed views. The second, at 6dc74bf, was stopped by
hand after a run of its electrical ECO on the previous top had shown the
SRAM clock buffers arriving late (runs/llanidloes_rld_sram_clock.rst).

Stages
------

Times are those of each stage's stamp, written as the stage begins.

======================= ========= ==================================================================
stage                   began     result
======================= ========= ==================================================================
partition, synthesis    10:01     26,471 cells
partition, tree         10:03     route at 10:05, final at 10:26, ECO and views at 10:27
partition, GDS          10:41     views byte for byte as committed (``views/rld_channel*``)
top, synthesis          10:01     89,451 cells, 83,927 logic
top, placement          10:07     utilization 0.527 by the plan's count, 8 chains of 1,676 to
                                  1,683 flops (``scripts/check_floorplan.py``)
top, tree               10:28     setup -3.5 ps at SS, hold +18.8 / +6.0 ps at SS / FF, 3,262 hold
                                  buffers
top, global route       10:35     0 overflow, 800.6 mm; setup -0.3 ps, hold +18.2 / -5.6 ps
top, detailed route     10:40     0 violations after 40.4 min on 10 threads, 640.2 mm, 957,336
                                  vias
top, fill, extraction   11:25     setup -18.5 ps at SS, hold -2.1 / -18.6 ps at SS / FF
top, functional ECO     11:29     trunk balance (spread 26.5 -> 11.3 ps at SS, 23.4 -> 19.9 ps
                                  at FF, earliest arrivals); 16 SRAM clock buffers; 36 hold
                                  buffers (-6.3 -> +5.1 ps); route 0 violations
top, shift ECO          12:02     38 hold buffers (-7.0 -> +5.0 ps at FF); route 0 violations
top, electrical ECO     12:31     clock trim (excess 0.187 -> 0.025: spread 19.8 ps at SS, 17.4 ps
                                  at FF, latest register 350.0 ps); 76 slew buffers and 5
                                  resized cells; setup -9.5 -> +16.2 ps by 3 threshold-voltage
                                  swaps; 3 hold buffers (+4.5 -> +5.0 ps); route 0 violations
top, final              13:04     setup +20.3 ps at SS, hold +22.0 / +4.7 ps at SS / FF (the
                                  flow's own timing of the extracted top)
top, GDS                13:08     merged with the partition's GDS
hand-off                13:08     11 views of the top and 10 of the partition checked
sign-off, partition     13:11     SIGNOFF PASS rld_channel, 29 passed
sign-off, top           13:17     SIGNOFF FAIL llanidloes_rld, 29 passed; failed: clocks (only
                                  the pending row of the clock-pin slew, under which nothing
                                  failed any more), rebuilt (the committed models of the e36cbfd
                                  top)
project checks          13:48     6 of 8 pass: level metrics of both levels, scan shift of every
                                  chain (24 of 24 at the block's pins, 4 of 4 in the partition alone), the
                                  four-state reset, the clock gate check; the clock report fails
                                  on 350.1 ps of insertion at SS (limit 350), flat timing on 5 of
                                  24 checks (below); make signoff exits with an error
======================= ========= ==================================================================

Sign-off at the release views (91a7f7e)
---------------------------------------

The top's models from this build were committed (d0f0181) and the pending
list brought to it (91a7f7e: the clock-pin slew row removed, the insertion
row added). On the same build, at that commit:

- ``signoff run signoff/rld_channel.toml --release``: SIGNOFF PASS
  rld_channel, 29 passed (not applicable: frozen, macros, antenna,
  levels, faults).
- ``signoff run signoff/llanidloes_rld.toml --record``: SIGNOFF PASS
  llanidloes_rld, 30 passed (not applicable: frozen, antenna, faults,
  record); runs/signoff.csv written (cell area 12,892.6 um2, setup +16.9
  ps, hold +4.7 ps, 109.455 mW, 640,504 um of wire).
- ``signoff run signoff/llanidloes_rld.toml --release``: SIGNOFF PASS
  llanidloes_rld, 31 passed (not applicable: frozen, antenna, faults).

The three ran side by side with ``-j 5``, ``-j 5`` and ``-j 4`` beside the
release run's project checks; the top's took 80 to 90 minutes.

Figures
-------

From sign-off's reports of the release build (``build/signoff/<level>/``),
the hand-off's clock report (runs/clock_report.rst) and ``make
project-checks``. doc/release.rst tabulates the same figures per level.

- Partition: 26,471 synthesized, 23,406 logic, 25,667 placed cells; die
  6,720.4 um2, core 6,350.4 um2, utilization 57.8% by the plan's count;
  setup func +104.8 / +191.7 / +236.5 ps, hold func +32.5 / +18.8 / +10.0
  ps, hold shift +28.1 / +18.8 / +9.3 ps at SS / TT / FF; clock-pin slew
  59.6 ps at TT; 0.17% drop at 3.00 mW; DRC 0 beyond 12,879 stock markers,
  LVS pass; coverage 99.1% / 98.5%, mutants 100%; its LEF and models came
  out byte for byte as committed.
- Top: 89,451 synthesized, 83,927 logic, 95,446 placed cells; die
  96,796 um2, core 93,965 um2, utilization 52.7% placed and 53.7% final
  by the plan's count; setup func +16.9 / +111.8 / +148.2 ps, shift
  +4,470.2 / +4,521.7 / +4,553.2 ps, TNS 0; hold +22.0 / +13.7 / +4.7 ps
  in both modes at SS / TT / FF; clock-pin slew 34.8 ps at TT; 640.5 mm of
  wire, 959,136 vias, M2 to M7; 1.27% (8.88 mV) drop at 109.5 mW; DRC 0
  beyond 127,996 stock markers, LVS pass; coverage 99.7% / 99.4%, mutants
  90% (27 of 30), control 100%; SLVT 584 cells (0.6%); 8 chains of 1,676
  to 1,683 flops.
- Clock report (SS / TT / FF): trunk spread 19.8 / 9.4 / 19.1 ps (20);
  insertion to top flops and SRAM pins 350.1 / 281.6 / 245.0 ps (350);
  to partition flops 398.2 / 310.2 / 260.6 ps (595); skew within the top
  41.5 / 52.5 / 64.4 ps (80); between top and partitions 89.6 / 81.1 /
  80.0 ps (100); 99.65% of the core_clk flops behind a regional gate. The
  trunk reaches the gates at 181.0 to 200.8 ps at SS.

Flat timing (``scripts/flat_timing.py``, worst slack in ps):

===== ====== ===== ========== ========== ============== =============== ========== ==========
mode  corner check top flat   top models partition flat partition alone ports flat ports models
===== ====== ===== ========== ========== ============== =============== ========== ==========
func  SS     setup 31.4       31.4       104.8          104.8           -3.8       17.2
func  SS     hold  22.0       22.0       32.5           32.5            -15.4      46.4
func  FF     setup 412.6      412.6      397.2          395.1           155.2      147.6
func  FF     hold  4.7        4.7        10.0           10.0            -24.1      12.6
shift SS     setup 4,470.2    4,470.2    4,576.5        4,583.5         7,353.5    7,262.6
shift SS     hold  35.6       35.6       33.4           33.4            69.9       19.5
shift FF     setup 4,553.2    4,553.2    4,623.8        4,638.2         7,529.0    7,484.6
shift FF     hold  11.0       6.9        10.8           10.5            42.0       -0.7
===== ====== ===== ========== ========== ============== =============== ========== ==========

The five failing checks are the flat setup and hold on the port paths
(``res_ready`` into the result register, the ``ring_out_*`` outputs) and
the shift setup inside the partitions, 7.0 and 14.4 ps less flat than
alone. The top's own paths read the same flat and with the models; the
12.5 ps gap of the e36cbfd build on partition 0's ring input is gone in
this build. The shift hold of the port class reads -0.7 ps at FF with the
models, against +42.0 ps flat; sign-off, which times those ports against
their budgets, passes them.
