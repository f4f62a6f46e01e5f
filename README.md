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

![routed top: partitions abreast on the south edge, SRAM pairs in the north band with each bank's logic in its channel and the strip below, the sequencer in the central gap, the solver in the south-east corner, fill in the free rows](runs/llanidloes_rld_route.png)

**Status: not signed off.** The RTL is frozen at commit 835e2f8. The channel
partition passes the whole sign-off (`SIGNOFF PASS rld_channel`, 27 checks,
runs/rld_channel_signoff.rst). The top is routed to GDS with no routing
violation. Its whole sign-off ends `SIGNOFF OPEN`, with every failing check
on the pending list (runs/llanidloes_rld_signoff.rst): setup misses by 29 ps
at SS on the ring master's register bus, hold in the shift mode on the ring
input, slew on the regional gates' test enables and on the ring master's
clock pins. DRC, LVS, routing, static drop (1.43%), equivalence, gate-level
simulation and mutants pass. The hold and slew ECO stages that answer these
are in the flow but did not run before the sign-off run. The top is about
five times its planned size, which fails the size check and the plan's scan
chain length. Every open item stands in `signoff/pending` with its figure.

## Targets

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | runs/rld_channel_signoff.rst, 0d311ee (first at 1c44539) |
| partition setup at SS, routed, func | >= 0 | +82.9 ps | same |
| partition hold at SS / TT / FF, func and shift | >= 0 | +24.8 / +16.7 / +8.9 ps (shift, worst) | same |
| partition core_clk insertion from its pin, SS | part of 595 ps | 192 ps | same |
| partition utilization (plan's count) | 58% | 57.7% | `make level-metrics`, 588bb07 |
| partition outline | 1:2, about 58 x 116 um | 58.428 x 115.020 um | runs/rld_channel_signoff.rst, 0d311ee |
| partition static drop | <= 0.5% | 0.16% at 3.00 mW | same |
| partition cells | about 23,000 | 23,406 logic, 26,471 synthesized | same, runs/synth_entries.rst |
| top cells | 36,000 planned, at most 54,000 | 83,931 logic | runs/llanidloes_rld_signoff.rst, c974c2a; pending `llanidloes_rld:size:cells` |
| top utilization | 52% | 52.7% placed | runs/llanidloes_rld_regions.rst, fa96126 |
| top outline | 2:1 | 439.344 x 220.320 um (1.99:1) | same |
| top setup at SS, placed, ideal clocks | WNS >= -47 ps | -0.6 ps (placed-partition views) | same |
| top scan chains | 1,400 to 1,750 flops | 3,362 to 3,365 | `make check-top`, fa96126; pending `top_scan_chain_flops` |
| top mutants | 85% of 30 | 90% (27 of 30) | `signoff run --only mutants`, 343f229 |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 | bench of runs/rld_channel_signoff.rst, 0d311ee; top run, c1271c0 |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | same |
| SLVT share, each level | <= 25% | partition 0%; top 0% | `make level-metrics`, c974c2a |
| top trunk spread at the 14 gates, SS | within 20 ps | 17.5 ps | runs/llanidloes_rld_cts_regions.rst, 0d311ee |
| top insertion after the tree, SS (top flops; partition flops) | 350 ps; 595 ps | 562 ps; 482 ps | same; routed figure below |
| skew after the tree within the top; top to partitions, SS | 80 ps; 100 ps | 102 ps; 36 ps | same; routed figure below |
| core_clk flops behind a regional gate | >= 95% | 99.65% | same |
| top setup at SS after the clock tree | >= 0 | -16.4 ps | same |
| top sign-off | SIGNOFF PASS | OPEN: 25 passed; open size, slack, clocks, electrical (all pending) | runs/llanidloes_rld_signoff.rst, c1271c0 (first run FAIL at c974c2a) |
| top clock-pin slew at TT; signal slew | 60 ps; 320 ps | 86.5 ps on 95 pins; up to 580 ps | same; pending `llanidloes_rld:clocks:slew/*/TT`, `llanidloes_rld:electrical:slew/*` |
| top DRC; LVS | no violation; pass | 0 beyond stock markers; pass | same |
| top static drop | <= 2.5% | 1.43% at 105.95 mW | same |
| top routed, SS setup / SS hold / FF hold, func | >= 0 | -29.0 / +3.1 / -1.9 ps | runs/llanidloes_rld_signoff.rst, c1271c0 (`5_3_fill` of runs/llanidloes_rld_route.rst, 85514d4); pending `llanidloes_rld:slack:setup/func/SS`, `llanidloes_rld:slack:hold/func/FF` |
| top hold in shift, SS / FF | >= 0 | -21.6 / -38.3 ps (ring input pins) | runs/llanidloes_rld_signoff.rst, c1271c0; pending `llanidloes_rld:slack:hold/shift/*` |
| top routing | no violation | 0 violations, 0 overflow, 646.6 mm | runs/llanidloes_rld_route.rst, 85514d4 |
| top utilization, routed (plan's count) | 52% | 53.6% | `make level-metrics`, c974c2a |
| top routing layers; SLVT share | M1-M7; <= 25% | M1-M7; 0% | same |
| top clock, routed at SS: trunk spread; insertion top / partition; skew top / to partitions | 20; 350 / 595; 80 / 100 ps | 19.6; 530 / 472; 92 / 40 ps | `scripts/clock_report.py` with SPEF, runs/llanidloes_rld_signoff.rst, c974c2a; pending `top_clock_insertion`, `top_clock_skew` |
| scan shift, routed netlists | every chain | 20 of 20 chains | `make scan-shift-top`, runs/llanidloes_rld_signoff.rst, d63ed9b |
| flat timing against the views, func SS setup / FF hold | equal | -29.0 / -1.9 ps both | `make flat-timing`, runs/llanidloes_rld_signoff.rst, c974c2a |
| flat timing, shift hold SS / FF | >= 0 | -190.3 / -125.3 ps inside the partitions (hier: +35.5 / -1.4) | same; pending `flat_shift_hold` |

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
