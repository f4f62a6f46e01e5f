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
functional hold ECO did not close its incremental route, so its later ECO
stages and final database did not run. The whole sign-off of the routed top
before its ECO stages ends `SIGNOFF OPEN`, 27 passed, with slack, clocks and
electrical open on the pending list: setup misses by 19.0 ps at SS and hold in both modes by
up to 67 ps (the ECO stages' work), three clock-root inputs carry 477 ps of
slew, and the clock misses the trunk spread, the top's insertion and skew
and one port skew, each cause named in the record. DRC, LVS, routing,
static drop (1.27%), equivalence, gate-level simulation, mutants and the
die-area goal pass. Every open item stands in `signoff/pending` with its
figure. `make signoff` runs both levels, the hand-off and the project
checks; it has not yet been run from an empty build folder.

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
| top sign-off | SIGNOFF PASS | OPEN, 27 passed; open slack, clocks, electrical (all pending) | routed top before its ECO stages, built by the flow of 69bb65a; sign-off run at 1fd07f2; runs/llanidloes_rld_closure.rst |
| top cells | 90,000 planned, at most 135,000 | 89,451 synthesized, 83,927 logic | same |
| top die area | <= 98,000 um2 | 96,796 um2 (439.344 x 220.320 um) | same |
| top utilization, placed / routed (plan's count) | 52% | 52.7% / 53.6% | `scripts/check_floorplan.py` on the placement of 7bc8cd1; `make project-checks` on the sign-off database, 1fd07f2 |
| top scan chains | at most 1,750 flops, 8 chains | 1,676 to 1,683 | `scripts/check_floorplan.py`, placement of 7bc8cd1 |
| scan shift, routed netlists | every chain | 24 of 24 chains | `make project-checks` on the sign-off database, 1fd07f2 |
| top setup at SS, placed / after the tree / global route | >= 0 | +6.2 / +3.7 / -3.9 ps | runs/llanidloes_rld_clock_budget.rst, runs/llanidloes_rld_closure.rst; placement 7bc8cd1, tree and global route 69bb65a |
| top routed, setup SS / TT / FF, func | >= 0 | -19.0 / +105.5 / +141.3 ps | sign-off above; pending `llanidloes_rld:slack:setup/func/SS` |
| top routed, hold SS / TT / FF, func | >= 0 | -38.2 / -30.8 / -29.5 ps (+5.0 ps after the functional hold ECO, whose route did not close) | same; pending `llanidloes_rld:slack:hold/func/*` |
| top routed, hold SS / TT / FF, shift | >= 0 | -66.9 / -45.2 / -40.1 ps | same; pending `llanidloes_rld:slack:hold/shift/*` |
| top slew; clock-pin slew at TT | 320 ps; 60 ps | 477 ps on 3 clock-root inputs; 76.3 ps on 7 pins | same; pending `llanidloes_rld:electrical:slew/*`, `llanidloes_rld:clocks:slew/*/TT` |
| top routing | no violation | 0 violations, 0 overflow, 643.0 mm, 956,546 vias | runs/llanidloes_rld_closure.rst, flow of 69bb65a |
| top DRC; LVS | no violation; pass | 0 beyond stock markers; pass | sign-off above |
| top static drop; power | <= 2.5% | 1.27%; 109.4 mW | same |
| top coverage; mutants | 90%; 85% of 30 | 99.7% / 99.4%; 90% (27 of 30), 100% control | same; the two clock-gate survivors fail `scripts/gate_check.sh` |
| top trunk arrival at the gates, routed SS | <= 190 ps | 161.5 to 190.2 ps | `make project-checks` on the sign-off database, 1fd07f2 (runs/llanidloes_rld_closure.rst) |
| top trunk spread, routed SS / TT / FF | within 20 ps | 28.8 / 37.0 / 46.2 ps | same; pending `top_trunk_spread` |
| top insertion, routed SS (top flops; partition flops) | 350 ps; 595 ps | 387.6 ps; 386.2 ps | same; pending `top_clock_insertion` |
| top skew, routed SS (within the top; to the partitions) | 80 ps; 100 ps | 94.5 ps; 93.0 ps | same; pending `top_clock_skew` |
| core_clk flops behind a regional gate | >= 95% | 99.65% | same |
| flat timing, both modes at SS and FF | no violation, levels agree within 5 ps | top paths fail as above; partition hold flat equals alone; shift setup 10 to 16 ps apart | same; pending `flat_timing` |
| SLVT share | <= 25% | partition 0%; top 0.6% (clock buffers) | same |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 | bench of the partition sign-off, a81a7a9 |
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
