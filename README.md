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

![routed top before its ECO stages: partitions abreast on the south edge, SRAM pairs in the north band with each bank's logic in its channel and the strip below, the sequencer and the ring master's core side in the central gap, the solver in the south-east corner, the ring master's ring_clk side in the south-west, fill and taps in grey](runs/llanidloes_rld_route.png)

**Status: not signed off.** The channel partition passes its whole
sign-off with its single scan clock entry (`SIGNOFF PASS rld_channel`, 28
checks, runs/rld_channel_scan_entry.rst, a81a7a9). The top was rebuilt with
24 scan ports, the ring master's core side beside the sequencer and a new
clock tree (a star trunk routed on M6 and M7, SLVT clock buffers, ICGx5
gates), and routed with no violation (runs/llanidloes_rld_closure.rst). Its
ECO stages (hold in each mode, then slew, setup and the pads of regions over
the insertion limit) were still running when this was written, so the
rebuilt top has no whole sign-off yet; the last whole sign-off of the top
(`SIGNOFF OPEN`, runs/llanidloes_rld_signoff.rst) is of the first routed top.
The routed top misses setup by 19.0 ps at SS before its ECO stages, and its
clock misses the trunk spread (28.8 ps at SS against 20), the insertion
(387.6 ps against 350) and the skew (94.5 ps against 80), each because of
causes named in the record. Every open item stands in `signoff/pending`
with its figure. `make signoff` now runs both levels, the hand-off and the
project checks; it has not yet been run from an empty build folder.

## Targets

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 checks | runs/rld_channel_scan_entry.rst, a81a7a9 |
| partition setup func SS / TT / FF | >= 0 | +104.8 / +191.7 / +236.5 ps | same |
| partition hold func SS / TT / FF | >= 0 | +32.5 / +18.8 / +10.0 ps | same |
| partition hold shift SS / TT / FF | >= 0 | +28.1 / +18.8 / +9.3 ps | same |
| partition core_clk insertion from its pin, SS | part of 595 ps | 192.5 ps (mean) | same |
| partition clock-pin slew at TT | <= 60 ps | 59.6 ps | same |
| partition die area | <= 6,790 um2 | 6,720.4 um2 (58.428 x 115.020 um) | same |
| partition static drop | <= 0.5% | 0.17% at 3.00 mW | same |
| partition cells | about 23,000 | 23,406 logic, 26,471 synthesized | same |
| partition coverage; mutants | 90% lines and branches; 85% | 99.1% / 98.5%; 100% | same |
| top cells | 90,000 planned, at most 135,000 | 89,451 synthesized (size passes) | `signoff run --only size`, 2c4deb3 |
| top outline | at most 98,000 um2 | 439.344 x 220.320 um, 96,797 um2 | fixed in `floorplan.tcl`, 7bc8cd1 |
| top utilization, placed (plan's count) | 52% | 52.7% | `scripts/check_floorplan.py`, runs/llanidloes_rld_closure.rst |
| top scan chains | at most 1,750 flops, 8 chains | 1,676 to 1,683 | same |
| top setup at SS, placed / after the tree / global route | >= 0 | +6.2 / +3.7 / -3.9 ps | runs/llanidloes_rld_clock_budget.rst, runs/llanidloes_rld_closure.rst |
| top routed before its ECO stages, setup SS; hold SS / FF | >= 0 | -19.0 ps; -44.1 / -33.6 ps | runs/llanidloes_rld_closure.rst; pending `llanidloes_rld:slack:setup/func/SS` |
| top after the functional hold ECO, hold | >= 0 | +5.0 ps (197 buffers) | same |
| top routing | no violation | 0 violations, 0 overflow, 643.0 mm, 956,546 vias | same |
| top trunk arrival at the gates, routed SS | <= 190 ps | 161.5 to 190.2 ps | same |
| top trunk spread, routed SS / TT / FF | within 20 ps | 28.8 / 37.0 / 46.2 ps | same; pending `top_trunk_spread` |
| top insertion, routed SS (top flops; partition flops) | 350 ps; 595 ps | 387.6 ps; 386.2 ps | same; pending `top_clock_insertion` |
| top skew, routed SS (within the top; to the partitions) | 80 ps; 100 ps | 94.5 ps; 93.0 ps | same; pending `top_clock_skew` |
| core_clk flops behind a regional gate | >= 95% | 99.65% | same |
| top mutants | 85% of 30 | 90% (27 of 30); the two clock-gate survivors fail `scripts/gate_check.sh` | CI run, a81a7a9 |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 | bench of the partition sign-off, a81a7a9 |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | same |
| SLVT share | <= 25% | partition 0%; top: SLVT clock buffers only, not yet measured on the final top | |
| last whole top sign-off | SIGNOFF PASS | OPEN: 25 passed (first routed top) | runs/llanidloes_rld_signoff.rst, c1271c0 |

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
| `make signoff` | both levels to GDS with every ECO stage, the hand-off views, `signoff run` on each level (partition first) and then the project checks; fails if any of them misses |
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
