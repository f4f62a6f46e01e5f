# llanidloes-rld

llanidloes-rld is the photon-lifetime engine of a stacked SPAD FLIM camera.
It sits under a 64 x 128 SPAD array, takes the photon events of the array's
four quadrants, accumulates per pixel two time gates, a background window and
the first moment of the arrival times, and at each frame end reads every
pixel out in raster order as an RLD lifetime, a center-of-mass lifetime and a
photon count. It is built in the ASAP7 kit at a core clock of 1.0625 GHz
(0.941 ns) with the project's own Yosys and OpenROAD Tcl flow: four copies of
the channel partition `rld_channel` and the top `llanidloes_rld` with 16 SRAM
macros in eight accumulator banks.

![routed top with its ECO stages: partitions abreast on the south edge, SRAM pairs in the north band with each bank's logic in its channel and the strip below, the sequencer and the ring master's core side in the central gap, the solver in the south-east corner, the ring master's ring_clk side in the south-west, fill and taps in grey](runs/llanidloes_rld_route.png)

**Status: not signed off.** The project's definition of sign-off is one
`make signoff` from a clean checkout that gives `SIGNOFF PASS` at both
levels and passes every one of the project's own checks, and the run of
release 1.0 (flow of 00292eb, doc/release.rst) does not: two of the project's checks miss,
so `make signoff` exits with an error. The clock report reads 350.1 ps of
insertion at SS against 350 (the solver's latest register; every other
clock figure passes at SS, TT and FF, runs/clock_report.rst), and flat
timing differs from the levels' own figures (on the ring_out_* and
res_ready port paths and on shift setup inside the partitions). Both pass
on a build of the current flow (below); `signoff/pending` now lists only
the release run of that flow, which has not yet passed as a whole.

Each level's own `signoff run` passes on the release 1.0 build, which comes from
one `make signoff` in a fresh clone with an empty build folder
(runs/llanidloes_rld_release.rst; the clone moved from b8455d9 to 00292eb
before the first ECO stage, a change to the ECO scripts alone, and the
record gives why the build equals one of 00292eb). The channel partition
passes its whole sign-off (`SIGNOFF PASS rld_channel`, 29 passed). The top
passed its sign-off only after its hand-off models from that build were
committed (`SIGNOFF PASS llanidloes_rld`, 30 passed at 91a7f7e, 31 with
the release bars of `signoff run --release`, which the partition passes as
well); within the run itself it failed on the older committed models.

The flow has moved on since release 1.0: the fourth clock attempt
(runs/llanidloes_rld_clock_fourth.rst, flow of f5191cc) closed the clock
report, and the scan clock's port path in inverter pairs
(runs/llanidloes_rld_scan_clock.rst, flow of 89883e3) closed the last
flat timing miss. A build of the flow of 89883e3 from one `make -j2 signoff
THREADS=4 ROUTE_THREADS=10` in a fresh clone with an empty build folder
gives a clock report that passes at SS, TT and FF (insertion 341.9 ps at
SS against 350, skew to the partitions 97.6 ps against 100), flat timing
that passes all 34 checks (all eight project checks pass within the
run), `SIGNOFF PASS rld_channel` (28 passed) and, at
the top, `SIGNOFF FAIL` on `rebuilt` alone (29 passed): the committed
models were those of the earlier working build. With the models of this
build committed (a43dc7f), the top's `signoff run --record` at aee0af4 on
the same build gives `SIGNOFF PASS llanidloes_rld` (30 passed, recorded in
`runs/signoff.csv`; setup +6.8 ps at SS, hold +5.0 ps functional and
+0.4 ps in shift at FF), and the partition's `SIGNOFF PASS rld_channel`
(29 passed).
Release 1.1 is one such `make signoff` that passes as a whole, with the
views of that flow committed beforehand; it has not run yet. The table
below is release 1.0's.

## Targets

Unless a row names another run, every figure comes from the release run:
`make -j2 signoff THREADS=4 ROUTE_THREADS=10` in a fresh clone with an
empty build folder, flow of commit 00292eb (runs/llanidloes_rld_release.rst),
and the sign-off at commit 91a7f7e on that build.

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 29 passed, committed views rebuilt and equal | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition setup func SS / TT / FF | >= 0 | +104.8 / +191.7 / +236.5 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition hold func SS / TT / FF | >= 0 | +32.5 / +18.8 / +10.0 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition hold shift SS / TT / FF | >= 0 | +28.1 / +18.8 / +9.3 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition clock-pin slew at TT | <= 60 ps | 59.6 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition die area | <= 6,790 um2 | 6,720.4 um2 (58.428 x 115.020 um) | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition utilization (plan's count) | 58% | 57.8% | release run (flow of 00292eb, sign-off at 91a7f7e), `make project-checks` |
| partition static drop | <= 0.5% | 0.17% at 3.00 mW | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition cells | about 23,000 | 23,406 logic, 26,471 synthesized | release run (flow of 00292eb, sign-off at 91a7f7e) |
| partition coverage; mutants | 90% lines and branches; 85% | 99.1% / 98.5%; 100% | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top sign-off | SIGNOFF PASS | PASS, 30 passed (`--record`); PASS, 31 passed with `--release`; committed views rebuilt and equal | sign-off at 91a7f7e on the release build |
| top cells | 90,000 planned, at most 135,000 | 89,451 synthesized, 83,927 logic | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top die area | <= 98,000 um2 | 96,796 um2 (439.344 x 220.320 um) | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top utilization, placed / final (plan's count) | 52% | 52.7% / 53.7% | release run (flow of 00292eb, sign-off at 91a7f7e) (`scripts/check_floorplan.py`, `make project-checks`) |
| top scan chains | at most 1,750 flops, 8 chains | 1,676 to 1,683 | release run (flow of 00292eb, sign-off at 91a7f7e), `scripts/check_floorplan.py` |
| scan shift, routed netlists | every chain | 24 of 24 chains at the block's pins (top 1,676 to 1,683 flops, partition 1,131 to 1,133), 4 of 4 in the partition alone | release run (flow of 00292eb, sign-off at 91a7f7e), `make project-checks` |
| top setup at SS: after the tree / global route / extracted before the ECOs | >= 0 | -3.5 / -0.3 / -18.5 ps | release run (flow of 00292eb, sign-off at 91a7f7e), the flow's own timing |
| top setup SS / TT / FF, func | >= 0 | +16.9 / +111.8 / +148.2 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top hold SS / TT / FF, func | >= 0 | +22.0 / +13.7 / +4.7 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top setup SS / TT / FF, shift | >= 0 | +4,470.2 / +4,521.7 / +4,553.2 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top hold SS / TT / FF, shift | >= 0 | +22.0 / +13.7 / +4.7 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top slew; clock-pin slew at TT | 320 ps; 60 ps | pass; 34.8 ps | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top routing | no violation | 0 after the detailed route (640.2 mm, 957,336 vias, 40.4 min on 10 threads) and after each ECO route | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top DRC; LVS | no violation; pass | 0 beyond 127,996 stock markers; pass | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top static drop; power | <= 2.5% | 1.27% (8.88 mV); 109.5 mW | release run (flow of 00292eb, sign-off at 91a7f7e) |
| top coverage; mutants | 90%; 85% of 30 | 99.7% / 99.4%; 90% (27 of 30), 100% control | release run (flow of 00292eb, sign-off at 91a7f7e); the two clock-gate survivors fail `scripts/gate_check.sh` |
| top trunk spread SS / TT / FF | within 20 ps | 19.8 / 9.4 / 19.1 ps | release run (flow of 00292eb, sign-off at 91a7f7e), runs/clock_report.rst |
| top insertion, SS (top flops and SRAM pins; partition flops) | 350 ps; 595 ps | 350.1 ps (missed, pending `top_clock_insertion`); 398.2 ps | same (release run, flow of 00292eb, runs/clock_report.rst) |
| top skew, SS (within the top; to the partitions) | 80 ps; 100 ps | 41.5 ps; 89.6 ps | same (release run, flow of 00292eb, runs/clock_report.rst) |
| top trunk arrival at the gates, SS | budget 190 ps (doc/plan.rst) | 181.0 to 200.8 ps | same (release run, flow of 00292eb, runs/clock_report.rst) |
| core_clk flops behind a regional gate | >= 95% | 99.65% | same (release run, flow of 00292eb, runs/clock_report.rst) |
| flat timing, both modes at SS and FF | no violation, levels agree within 5 ps | 5 of 24 checks fail: flat hold on the ring_out_* ports -15.4 / -24.1 ps at SS / FF and flat setup from res_ready -3.8 ps at SS (port paths, referenced differently by the flat run and sign-off); shift setup inside the partitions 7.0 / 14.4 ps less flat than alone (4.6 ns of slack); the top's own paths agree flat and with the models | release run (flow of 00292eb, sign-off at 91a7f7e), `make project-checks`; pending `flat_timing` |
| SLVT share | <= 25% | partition 0%; top 0.6% (584 cells: clock tree and the SRAM clock buffers) | release run (flow of 00292eb, sign-off at 91a7f7e), `make project-checks` |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 with ev_clk at 1.6 ns; at 2.0 ns the port carries 941 events per 1,000 cycles | bench of both sign-offs of the release run (flow of 00292eb, sign-off at 91a7f7e) |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | same (release run, flow of 00292eb, runs/clock_report.rst) |

## Use

The tools the project needs are the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module, Python 3.11 and the machine's
`signoff` command, which is the project's sign-off. Debian's `rumur` is needed
for `make model` only.

| command | what it does |
|---|---|
| `.ci/run` | the test command: function sign-off with mutants at both levels, the partition flow through placement, early sign-off of both levels, the floorplan and scan target check, the four-state reset check, the clock gate check |
| `make place-channel`, `make place-top` | each level through placement, in `build/` |
| `make scan-shift-channel`, `make scan-shift-top` | the scan shift simulation of every chain of the routed netlists |
| `make flat-timing`, `make level-metrics` | flat timing of the top against its views, and utilization, Vt shares and routing layers of both levels |
| `make model` | the two Murphi models of the update protocol |
| `make cases` | regenerate the testbench vectors from the reference model |
| `make signoff` | both levels to GDS with every ECO stage, the hand-off views, `signoff run` on each level (partition first) and then the project checks; fails if any of them misses. The detailed router's result depends on its thread count, which the route stamps record: the committed partition views come from `THREADS=4`, the top's routes from `ROUTE_THREADS=10` |
| `make project-checks` | the project's own checks on the final databases: per-region clock report against its limits at SS, TT and FF, level metrics, flat timing in both modes, scan shift of every chain, four-state reset, clock gate check |
| `make handoff`, `make handoff-views` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and the clock report of both levels in `build/handoff/`; the LEF and Liberty copies under `views/` |
| `bash scripts/gate_check.sh` | every bench run with each regional gated clock checked from outside the bench, and a copy with a bank's enable stuck at 1 that must fail |

## Documents

- `doc/plan.rst`: the specification, with the unit sections in `doc/plan/`
- `doc/interface.rst`: ports, ring protocol, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/model_check.rst`: the Murphi models
- `doc/flow.rst`, `doc/floorplan.rst`, `doc/flow_back.rst`: the flow, the top floorplan and power grid, the back end
- `doc/integration.rst`: placement, clocks, resets, budgets, supplies, scan and views for the chip's integration team
- `doc/release.rst`: what release 1.0 holds, its sign-off verdicts, how to rebuild its views, and its open items
- `runs/clock_report.rst`: the per-region clock report of the release build
- `views/`: the committed LEF and Liberty views, generated by `make handoff-views`
- `runs/runs.rst`: the run table, with a record of each run that decided something
