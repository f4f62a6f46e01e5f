Scan clock's port path in inverter pairs
========================================

The working build of the fourth clock attempt (runs/llanidloes_rld_clock_fourth.rst)
failed one of flat timing's 34 checks: shift setup inside the partitions
read 18.6 ps worse flat than the partition alone at SS, and 4.9 ps at FF,
on the half-cycle paths that start at the lockup latches. This record covers
the cause read from that build, the probe that chose the change, and a build
of both levels with it, run as ``make -j2 signoff THREADS=4 ROUTE_THREADS=10``
in a clean clone of commit 89883e3 with ``build/`` linked to an empty
folder.

Cause
-----

The latches open on the scan clock's falling edge, which reaches a
partition's ``core_clk`` pin through the top's port path (the port buffer
``input273`` and the wire buffers ``wire1870`` and ``wire1869`` that repair
puts on the net from the ``scan_clk`` port to the root muxes), the root mux
and the trunk. Each buffer passes a fall more slowly than a rise. The late
fall arrival at partition 3's tap less the late rise arrival, from the top's
timing in shift with the partition's models (the hierarchical session of
``scripts/flat_timing.tcl``), hop by hop:

==================================== ========= =========
hop                                  SS (ps)   FF (ps)
==================================== ========= =========
``input273``, from the port          2.5       0.3
``wire1870``                         3.8       0.8
``wire1869``                         5.0       2.1
root mux                             7.8       8.8
root buffer                          1.8       0.5
trunk to the tap                     8.0       5.9
at the tap                           28.9      18.4
==================================== ========= =========

The port path's three buffers gave 11.3 ps at SS and 3.2 ps at FF, most of
the difference between the corners (8.1 of 10.5 ps). The partition's shift SDC stands for the lag
with one late fall latency (18.5 ps), and flat timing needed 32 to 42 ps of
it at SS and 19 to 29 ps at FF to come within 5 ps of the partition alone.

Probe
-----

The same session, with the two wire buffers swapped for inverters by
``replace_cell`` after the constraints were read (the routed wires and their
parasitics unchanged), gave at the tap the figures below. The probe ran in
copies of ``scripts/flat_timing.tcl`` with the swap and a report of the
arrivals added; those copies are not in the repository.

====================================== =========== =========== =================
port path                              lag SS/FF   spread FF   root mux late SS
====================================== =========== =========== =================
buffers (as built)                     28.9 / 18.4 28.5        210.9
``INVx13`` pair                        14.3 / 13.9 34.9        194.7
``INVx13`` pair, port buffer BUFx6f    17.9 / 14.1 33.6        177.3
``INVx8`` pair                         16.1 / 14.1 31.3        191.2
``INVx8`` pair, port buffer BUFx6f     18.5 / 14.3 30.6        176.3
``INVx11`` pair, port buffer BUFx4f    17.0 / 14.0 32.9        183.8
====================================== =========== =========== =================

Spread is the late less the early rise arrival. The ``INVx13`` pair leaves
the least lag and the least difference between the corners. With it and a
late fall latency of 21 ps in a copy of the partition's shift SDC, the flat
and partition-alone sessions of ``scripts/flat_timing.tcl`` read the
partitions' shift setup 1.5 ps worse flat at SS (4,379.7 against 4,381.2 ps)
and 2.2 ps better at FF (4,524.9 against 4,522.7 ps). The wider spread of the
inverters' arrivals costs the scan ports' hold in shift, which has no
reconvergence credit: the worst port, ``scan_in[21]``, fell from +6.0 to
-0.3 ps at FF in that session, before any repair.

The tree step (``flow/llanidloes_rld/cts.tcl``) now follows the chain of
single-load buffers from the ``scan_clk`` port and turns them into
``INVx13`` of the same flavour in pairs from its end, the port buffer staying
where their number is odd. The partition's shift SDC takes 21 ps.

Build from a clean clone of 89883e3
-----------------------------------

``make -j2 signoff THREADS=4 ROUTE_THREADS=10`` in a fresh clone of
89883e3, ``build/`` linked to an empty folder, started at 04:16 UTC with
nothing else running beside it. A first start at 03:52, beside an
eight-thread CI run, was stopped at the top's placement: its partition
tree stage had come out with two cells mirrored the other way (the
placer's mirroring step) against two runs of that stage from the working
checkout, which agreed with each other. Times are those of each stage's
stamp, written as the stage begins.

======================= ========= ==================================================================
stage                   began     result
======================= ========= ==================================================================
partition, synthesis    04:16     through the tree (04:18), route (04:19) and shift ECO (04:42,
                                  14 hold buffers): final database byte for byte the working
                                  build's, since the latency moves only setup on the half-cycle
                                  paths
top, placement          04:21     byte for byte a second run of ``place.tcl`` from the working
                                  checkout; the working build's placement differs from both by
                                  one cell's orientation
top, tree               04:55     after the partition's routed views; ``scan_clk port path: 2 of 3
                                  buffers now inverters (wire1870, wire1869)``; setup +27.3 ps at
                                  SS, hold +9.7 / +7.1 ps at SS / FF, 3,381 hold buffers
top, global route       05:02     0 overflow, 808.0 mm; setup +7.0 ps, hold +11.4 / +1.3 ps
top, detailed route     05:11     0 violations after 41.5 min on 10 threads, 645.0 mm, 961,062
                                  vias
top, fill, extraction   05:58     setup -1.2 ps at SS, hold +12.2 / -2.9 ps at SS / FF
top, functional ECO     06:02     30 hold buffers (-2.9 -> +5.0 ps); the first route stopped on a
                                  pin without an access point (DRT-1231) and the stage's second
                                  attempt routed with 0 violations
top, shift ECO          06:46     47 hold buffers (-9.6 -> +5.0 ps at FF); route 0 violations
top, electrical ECO     07:24     clock trim in six steps (spread 5.9 -> 19.7 ps at SS, 19.1 ->
                                  17.1 ps at FF, latest register 342.0 -> 341.8 ps, top to
                                  partition 102.5 -> 97.6 ps); 70 slew buffers and 8 resized
                                  cells; setup -4.6 -> +5.2 ps by one threshold-voltage swap; 6
                                  hold buffers; route 0 violations
top, last hold ECO      07:59     no trim step (FF spread 17.1 ps against the aim of 15); 4 hold
                                  buffers (-18.9 -> +5.0 ps at FF); route 0 violations, 645.3 mm,
                                  963,024 vias
top, final              08:34     setup +6.9 ps at SS, hold +20.4 / +5.0 ps at SS / FF (the
                                  flow's own timing of the extracted top)
top, GDS                08:38     merged with the partition's GDS
======================= ========= ==================================================================

Flat timing
-----------

``scripts/flat_timing.py`` on this build (the same inputs as ``make
project-checks``, run by hand beside the sign-off runs): all 34 checks pass.
Shift setup inside the partitions reads 1.4 ps worse flat than alone at SS
(4,379.8 ps flat) and 2.8 ps better at FF (4,525.5 ps), against -18.6 and
-4.9 ps on the working build of f5191cc. Worst slack by class, flat against
the levels' own figures (ps):

====== ====== ====== ============ ============ ================= ===============
mode   corner check  top flat /   partition    partition alone   ports flat /
                     with views   flat                           with views
====== ====== ====== ============ ============ ================= ===============
func   SS     setup  21.4 / 21.4  104.8        104.8             6.8 / 6.8
func   SS     hold   20.4 / 20.4  32.5         32.5              40.7 / 40.7
func   FF     setup  345.7 /      397.1        395.1             165.0 / 165.0
                     345.7
func   FF     hold   5.0 / 5.0    10.0         10.0              8.5 / 8.5
shift  SS     setup  4,433.4 /    4,379.8      4,381.2           7,325.0 /
                     4,433.4                                     7,322.6
shift  SS     hold   20.4 / 20.4  32.5         28.1              9.5 / 9.5
shift  FF     setup  4,532.3 /    4,525.5      4,522.7           7,497.8 /
                     4,532.3                                     7,521.4
shift  FF     hold   5.0 / 5.0    9.2          9.3               0.4 / 0.4
====== ====== ====== ============ ============ ================= ===============

The scan ports' hold in shift fell as the probe foresaw: 0.4 ps at FF
(``scan_in[18]``) and 9.5 ps at SS, against 6.0 and 19.8 ps on the working
build of f5191cc. The shift ECO and the last hold ECO left hold at +5.0
ps at FF in the flow's own timing. The flow's sessions count the
partitions' and SRAMs' models among the registers from which the SDC's
port budgets take their reference, and sign-off and flat timing do not
(``scripts/flat_timing.tcl``), which is the likely cause of the 4.6 ps
between the two figures; the reference of each session was not compared
for this build. The functional ports' setup at SS is 6.8 ps, against
23.6 ps.

Clock report
------------

``scripts/clock_report.py --stages`` on this build: all 16 checks pass.

=========================================== ======== ====================
figure                                      limit    SS / TT / FF
=========================================== ======== ====================
trunk spread at the 14 gate inputs          20 ps    19.6 / 12.9 / 19.1
insertion, top flops and SRAM clock pins    350 ps   341.9 / 274.9 / 239.6
insertion, partition flops                  595 ps   392.7 / 304.8 / 255.3
skew within the top                         80 ps    46.8 / 58.1 / 66.7
skew between top and partition flops        100 ps   97.6 / 88.0 / 82.5
=========================================== ======== ====================

99.65% of the ``core_clk`` flops sit behind a regional gate (limit 95%).
The skew between top and partition flops at SS is 2.4 ps under its limit,
against 5.9 ps on the working build of f5191cc (94.1 ps).

Sign-off within the run
-----------------------

- ``signoff run signoff/rld_channel.toml``: SIGNOFF PASS rld_channel, 28
  passed (``lock`` not applicable: the clone stood outside the folder that
  holds the locked limits); setup func +104.8 / +236.5 ps at SS / FF, hold
  func +32.5 / +10.0 ps, setup shift +3,324.0 ps, hold shift +28.1 / +9.3
  ps. The partition's views came out byte for byte as committed.
- ``signoff run signoff/llanidloes_rld.toml``: SIGNOFF FAIL llanidloes_rld,
  29 passed (``lock`` not applicable likewise), failed ``rebuilt`` alone:
  the top's LEF matched, its three
  Liberty models (those of the working build of f5191cc) did not (636,
  588 and 615 entries at FF, SS and TT). ``record`` passed against the
  working build's runs/signoff.csv.

The project's own checks, run by ``make signoff`` after both sign-offs,
all pass: the clock report, level metrics of both levels, flat timing (34 of
34, the figures above), scan shift of every chain (24 of 24 at the block's
pins, 4 of 4 in the partition alone), the four-state reset and the clock
gate check. ``make signoff`` therefore exited with an error on the top's
``rebuilt`` alone.

The top's models of this build are committed (a43dc7f).

Sign-off at aee0af4
-------------------

On the same build, from a fresh clone of aee0af4 in which the lock check
applies:

- ``signoff run signoff/rld_channel.toml``: SIGNOFF PASS rld_channel, 29
  passed.
- ``signoff run signoff/llanidloes_rld.toml --record``: SIGNOFF PASS
  llanidloes_rld, 30 passed (runs/signoff.csv written from it); setup func
  +6.8 / +108.2 / +165.0 ps at SS / TT / FF, TNS 0; hold func +20.4 / +12.9
  / +5.0 ps; setup shift +4,433.4 / +4,497.3 / +4,532.3 ps; hold shift +9.5
  / +5.5 / +0.4 ps; clock-pin slew 31.4 ps at TT; DRC 0 beyond 128,578 stock
  markers; LVS pass; static drop 1.73% (12.08 mV) at 109.5 mW; 645.3 mm,
  963,024 vias; mutants 90% (27 of 30), control 100%.

Open
----

- Release 1.1: this was a clean clone, but its ``make signoff`` failed on
  the top's older models; one more ``make signoff`` from a clean clone, with
  these models committed and nothing else running beside it, is the
  release.
- The scan ports' hold in shift at FF is +0.4 ps in sign-off (the flow's
  own timing reads +5.0 ps, see Flat timing), and the functional setup at
  SS +6.8 ps at the ports (+23.6 ps on the working build of f5191cc).
- The skew between top and partition flops at SS is 97.6 ps against 100.
