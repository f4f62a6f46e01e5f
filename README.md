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

**Status: not signed off.** The channel partition passes its whole
sign-off (`SIGNOFF PASS rld_channel`). The top is routed to GDS through
every ECO stage with a third build of its clock (calibrated trunk estimate,
the sequencer on its own branch, a trunk balanced and trimmed on the
extracted top by threshold-voltage steps), and its whole sign-off ends
`SIGNOFF OPEN llanidloes_rld`, 29 passed, open clocks: setup, hold in both modes, slew, clocks' port skew, DRC,
LVS, static drop, equivalence, gate-level simulation and mutants pass; the
one open sign-off item is the clock-pin slew at TT (88.6 ps against 60 on
eight pins of one leaf of bank 6, cause not found). The project's clock
report is within every limit at SS, TT and FF (runs/llanidloes_rld_clock_third.rst);
flat timing still differs from the levels' own figures on port paths and on
one ring path into a partition. Both open items stand in `signoff/pending`
with their figures. `make signoff` runs both levels, the hand-off and the
project checks; it has not yet been run from an empty build folder, so the
release run is still to come.

## Targets

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 checks, with the committed views rebuilt | whole sign-off at a8bc478 of the partition built by the flow of a81a7a9 (runs/rld_channel_scan_entry.rst) |
| partition setup func SS / TT / FF | >= 0 | +104.8 / +191.7 / +236.5 ps | runs/rld_channel_scan_entry.rst, a81a7a9; same figures at a8bc478 |
| partition hold func SS / TT / FF | >= 0 | +32.5 / +18.8 / +10.0 ps | same |
| partition hold shift SS / TT / FF | >= 0 | +28.1 / +18.8 / +9.3 ps | same |
| partition core_clk insertion from its pin, SS | part of 595 ps | 192.5 ps (mean) | same |
| partition clock-pin slew at TT | <= 60 ps | 59.6 ps | same |
| partition die area | <= 6,790 um2 | 6,720.4 um2 (58.428 x 115.020 um) | same |
| partition static drop | <= 0.5% | 0.17% at 3.00 mW | same |
| partition cells | about 23,000 | 23,406 logic, 26,471 synthesized | same |
| partition coverage; mutants | 90% lines and branches; 85% | 99.1% / 98.5%; 100% | same |
| top sign-off | SIGNOFF PASS | OPEN, 29 passed; open clocks (clock-pin slew at TT, pending) | whole sign-off at a8bc478 of the top built by the flow of e36cbfd; runs/llanidloes_rld_clock_third.rst |
| top cells | 90,000 planned, at most 135,000 | 89,451 synthesized, 83,927 logic | same |
| top die area | <= 98,000 um2 | 96,796 um2 (439.344 x 220.320 um) | same |
| top utilization, placed / final (plan's count) | 52% | 52.7% / 53.7% | `scripts/check_floorplan.py` on the placement of 7bc8cd1 (runs/llanidloes_rld_closure.rst); `make project-checks` on the final top of e36cbfd |
| top scan chains | at most 1,750 flops, 8 chains | 1,676 to 1,683 | `scripts/check_floorplan.py`, placement of 7bc8cd1 (runs/llanidloes_rld_closure.rst) |
| scan shift, routed netlists | every chain | 24 of 24 chains | `make project-checks` on the final top of e36cbfd |
| top setup at SS, placed / after the tree / global route / extracted before the ECOs | >= 0 | +6.2 / -3.5 / -2.1 / -16.1 ps | runs/llanidloes_rld_clock_third.rst; placement 7bc8cd1, later stages a6f6008 |
| top setup SS / TT / FF, func | >= 0 | +17.1 / +113.0 / +148.6 ps | sign-off of the top of e36cbfd, a8bc478 |
| top hold SS / TT / FF, func | >= 0 | +22.5 / +13.7 / +5.0 ps | same |
| top hold SS / TT / FF, shift | >= 0 | +11.3 / +9.9 / +5.0 ps | same |
| top slew; clock-pin slew at TT | 320 ps; 60 ps | pass; 88.6 ps on 8 of 13,463 pins (one leaf of bank 6) | same; pending `llanidloes_rld:clocks:slew/*/TT` |
| top routing | no violation | 0 violations after the detailed route (640.3 mm, 957,129 vias) and after each ECO route | runs/llanidloes_rld_clock_third.rst, flow of a6f6008 to e36cbfd |
| top DRC; LVS | no violation; pass | 0 beyond 127,772 stock markers; pass | sign-off of the top of e36cbfd, a8bc478 |
| top static drop; power | <= 2.5% | 1.27% (8.89 mV); 109.4 mW | same |
| top coverage; mutants | 90%; 85% of 30 | 99.7% / 99.4%; 90% (27 of 30), 100% control | same; the two clock-gate survivors fail `scripts/gate_check.sh` |
| top trunk spread SS / TT / FF | within 20 ps | 18.3 / 9.3 / 18.6 ps | `scripts/clock_report.py` on the final top of e36cbfd (runs/llanidloes_rld_clock_third.rst) |
| top insertion, SS (top flops; partition flops) | 350 ps; 595 ps | 349.5 ps; 398.0 ps | same |
| top skew, SS (within the top; to the partitions) | 80 ps; 100 ps | 46.6 ps; 95.2 ps | same |
| top trunk arrival at the gates, SS | budget 190 ps (doc/plan.rst) | 182.6 to 200.9 ps | same |
| core_clk flops behind a regional gate | >= 95% | 99.65% | same |
| flat timing, both modes at SS and FF | no violation, levels agree within 5 ps | 6 of 24 checks fail: ring_out_* hold and res_ready setup on port paths, one ring path into partition 0 (-7.5 ps hold at FF flat, +5.0 ps by the view), shift setup inside the partitions 7.5 to 15.0 ps apart | `make project-checks` on the final top of e36cbfd; pending `flat_timing` |
| SLVT share | <= 25% | partition 0%; top 0.6% (569 clock cells) | `make project-checks`, same |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 | bench of both sign-offs at a8bc478 |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | same |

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
- `views/`: the committed LEF and Liberty views, generated by `make handoff-views`
- `runs/runs.rst`: the run table, with a record of each run that decided something
