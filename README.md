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

![routed top of the first layout of the current RTL, with its ECO stages: partitions abreast on the south edge, SRAM pairs in the north band with each bank's logic in its channel and the strip below, the sequencer and the ring master's core side in the central gap, the solver in the south-east corner, the ring master's ring_clk side in the south-west, fill and taps in grey](runs/llanidloes_rld_repairs_route.png)

**Status: not signed off.** The project's definition of sign-off is one
`make signoff` from a clean checkout that gives `SIGNOFF PASS` at both
levels and passes every one of the project's own checks.

The RTL changed at b411c41, at both levels: a core reset now keeps a ring
acknowledge that is already on its way to `ring_clk`, with its response
data, so a ring access that meets a core reset is answered with the data of
the access; a read-out now lasts until the solver holds no pixel of the
frame, so that no solver register write that the documents allow reaches
the frame's last pixels; and the bank's and sequencer's protocol assertions
are back, armed by each unit's reset (doc/interface.rst, Where requests
meet and Top registers). The testbench covers each change, and the function
sign-off of both levels passes at 1ba11ab (`signoff run --only
lock,design,bench,mutants`): bench 21 of 21 at the top and 17 of 17 at the
partition, mutants 90% at the top (27 of 30, the same three survivors as
before, below) and 100% at the partition, read-out 61,859 ns and
999.3 events per 1,000 cycles. The twelve runs took 41 s together on a
loaded machine, over the 40 s that sign-off advises.

The first layout of this RTL reached its final database, GDS and hand-off
views, but not yet the top's sign-off. One `make -j2 signoff THREADS=4`
in a fresh clone with an empty build folder (runs/llanidloes_rld_repairs.rst)
took the partition through its flow and its views (committed at 23c35d3),
and the partition's own sign-off on that build passes (`SIGNOFF PASS
rld_channel`, 29 passed; its rows below). On the way the partition's shift
ECO stopped on a pin without an access point and now runs again as the
top's ECO stages do (3d6d0e2), and the top's register bus was placed at
the ring pins, 103.6 ps short after the tree, until the ring master's
split was mended (537a24b). The top then read -9.9 ps after the tree and
-2.5 ps at global route with no overflow; its detailed route on
`ROUTE_THREADS=14` ended with 0 violations (639.4 mm), and after its four
ECO stages, whose routes now run in steps (b18bcab, 5e7ef0a), the flow's
own timing of the final top reads setup +18.1 ps at SS and hold +20.1 /
+3.1 ps at SS / FF. Its clock report passes all 16 checks
(runs/clock_report.rst: insertion 341.3 ps at SS against 350, skew to the
partitions 89.0 ps against 100), and its timing views are committed
(e3f8fca; the abstract is unchanged). The top's sign-off on this layout
(`signoff run` at ddc4eb0 on that build) was stopped after 15 minutes at the end of the session, with 15 items
passed and two failed: slew of 0.384 ns at SS on input A1 of the top's
ring clock mux (limit 0.32 ns, at every corner), and hold in shift at FF
0.5 ps short on one port path (`res_ready` to `u_result/res_valid`); both
stand in `signoff/pending` with their figures. The
rest of the top's sign-off and the other project checks have not run on
this layout, so `runs/signoff.csv` and the top's sign-off rows below are
still those of the RTL before b411c41. No
ECO script or metal change belongs to the earlier layout alone: every ECO
is a scripted stage of `make signoff` and runs again on the new layout.

On the RTL before b411c41, release 1.0 (flow of 00292eb, doc/release.rst)
missed two of the project's checks (clock insertion 350.1 ps at SS against
350, and flat timing on port paths and shift setup inside the partitions),
and a build of the flow of 89883e3 from one such `make signoff` in a fresh
clone passed all eight project checks (insertion 341.9 ps at SS, skew to
the partitions 97.6 ps against 100, flat timing 34 of 34), `SIGNOFF PASS
rld_channel` (28 passed) and, with that build's top models committed
(a43dc7f), `SIGNOFF PASS llanidloes_rld` (30 passed at aee0af4, recorded in
`runs/signoff.csv`; setup +6.8 ps at SS, hold +5.0 ps functional and
+0.4 ps in shift at FF; runs/llanidloes_rld_scan_clock.rst). The table
below is release 1.0's, apart from the partition's rows.

## Targets

The partition's rows come from its sign-off on the first layout of the
current RTL. Unless a row names another run, every other figure comes from
the release run of the RTL before b411c41:
`make -j2 signoff THREADS=4 ROUTE_THREADS=10` in a fresh clone with an
empty build folder, flow of commit 00292eb (runs/llanidloes_rld_release.rst),
and the sign-off at commit 91a7f7e on that build.

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 29 passed, committed views rebuilt and equal | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition setup func SS / TT / FF | >= 0 | +103.5 / +188.8 / +235.4 ps | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition hold func SS / TT / FF | >= 0 | +31.6 / +18.6 / +10.0 ps | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition hold shift SS / TT / FF | >= 0 | +28.7 / +18.3 / +8.2 ps | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition clock-pin slew at TT | <= 60 ps | 50.9 ps | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition die area | <= 6,790 um2 | 6,720.4 um2 (58.428 x 115.020 um) | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition utilization (plan's count) | 58% | 57.8% | release run (flow of 00292eb, sign-off at 91a7f7e), `make project-checks` |
| partition static drop | <= 0.5% | 0.12% at 3.00 mW | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition cells | about 23,000 | 23,405 logic, 26,470 synthesized | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
| partition coverage; mutants | 90% lines and branches; 85% | 99.1% / 98.5%; 100% | first layout of b411c41 (flow of 3d6d0e2, sign-off at 23c35d3; runs/llanidloes_rld_repairs.rst) |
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
| top trunk spread SS / TT / FF | within 20 ps | 19.3 / 14.6 / 18.0 ps | first layout of b411c41 (flow of 5e7ef0a; runs/llanidloes_rld_repairs.rst, runs/clock_report.rst) |
| top insertion, SS (top flops and SRAM pins; partition flops) | 350 ps; 595 ps | 341.3 ps; 382.9 ps (release 1.0: 350.1 ps, missed) | first layout of b411c41 (flow of 5e7ef0a; runs/llanidloes_rld_repairs.rst, runs/clock_report.rst) |
| top skew, SS (within the top; to the partitions) | 80 ps; 100 ps | 47.4 ps; 89.0 ps | first layout of b411c41 (flow of 5e7ef0a; runs/llanidloes_rld_repairs.rst, runs/clock_report.rst) |
| top trunk arrival at the gates, SS | budget 190 ps (doc/plan.rst) | 181.0 to 193.1 ps | first layout of b411c41 (flow of 5e7ef0a; runs/llanidloes_rld_repairs.rst, runs/clock_report.rst) |
| core_clk flops behind a regional gate | >= 95% | 99.65% | first layout of b411c41 (flow of 5e7ef0a; runs/llanidloes_rld_repairs.rst, runs/clock_report.rst) |
| flat timing, both modes at SS and FF | no violation, levels agree within 5 ps | 5 of 24 checks fail: flat hold on the ring_out_* ports -15.4 / -24.1 ps at SS / FF and flat setup from res_ready -3.8 ps at SS (port paths, referenced differently by the flat run and sign-off); shift setup inside the partitions 7.0 / 14.4 ps less flat than alone (4.6 ns of slack); the top's own paths agree flat and with the models | release run (flow of 00292eb, sign-off at 91a7f7e), `make project-checks`; all 34 checks pass on the build of 89883e3 (runs/llanidloes_rld_scan_clock.rst) |
| SLVT share | <= 25% | partition 0%; top 0.6% (584 cells: clock tree and the SRAM clock buffers) | release run (flow of 00292eb, sign-off at 91a7f7e), `make project-checks` |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 with ev_clk at 1.6 ns; at 2.0 ns the port can carry at most 941 events per 1,000 cycles (two events per 2.0 ns against 0.941 ns cycles, by arithmetic, not a run) | bench of both sign-offs of the release run (flow of 00292eb, sign-off at 91a7f7e) |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | function sign-off of both levels at 1ba11ab (bench) |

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
| `make signoff` | both levels to GDS with every ECO stage, the hand-off views, `signoff run` on each level (partition first) and then the project checks; fails if any of them misses. The detailed router's result depends on its thread count, which the route stamps record: the committed partition views come from `THREADS=4`, the committed top views from `ROUTE_THREADS=14` (release 1.0's from 10) |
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
- `runs/clock_report.rst`: the per-region clock report of the first layout of the current RTL
- `views/`: the committed LEF and Liberty views, generated by `make handoff-views`
- `runs/runs.rst`: the run table, with a record of each run that decided something
