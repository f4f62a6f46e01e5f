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

![placed top: partitions abreast on the south edge, SRAM pairs in the north band with each bank's logic in its channel and the strip below, the sequencer in the central gap, the solver in the south-east corner](runs/llanidloes_rld_place.png)

**Status: not signed off.** The RTL is frozen at commit 835e2f8. The channel
partition passes the whole sign-off (`SIGNOFF PASS rld_channel`, 27 checks,
runs/rld_channel_signoff.rst). @@TOPSTATUS@@ Every open item stands in
`signoff/pending` with its figure.

## Targets

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 27 checks | runs/rld_channel_signoff.rst, 0d311ee (first at 1c44539) |
| partition setup at SS, routed, func | >= 0 | +82.9 ps | same |
| partition hold at SS / TT / FF, func and shift | >= 0 | +24.8 / +16.7 / +8.9 ps (shift, worst) | same |
| partition core_clk insertion from its pin, SS | part of 595 ps | 192 ps | same |
| partition utilization (plan's count) | 58% | 57.7% | `make level-metrics`, 588bb07 |
| partition outline | 1:2, about 58 x 116 um | 58.428 x 115.020 um | runs/rld_channel_signoff.rst |
| partition static drop | <= 0.5% | 0.16% at 3.00 mW | same |
| partition cells | about 23,000 | 23,406 logic, 26,471 synthesized | same, runs/synth_entries.rst |
| top cells | 36,000 planned, at most 54,000 | 84,260 logic | `signoff run --only size` on `make synth-top`, 11e0459; pending `llanidloes_rld:size:cells` |
| top utilization | 52% | 52.7% placed | runs/llanidloes_rld_regions.rst, fa96126 |
| top outline | 2:1 | 439.344 x 220.320 um (1.99:1) | same |
| top setup at SS, placed, ideal clocks | WNS >= -47 ps | -0.6 ps (placed-partition views) | same |
| top scan chains | 1,400 to 1,750 flops | 3,362 to 3,365 | `make check-top`, fa96126; pending `top_scan_chain_flops` |
| top mutants | 85% of 30 | 90% (27 of 30) | `signoff run --only mutants`, 343f229 |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 | bench of runs/rld_channel_signoff.rst |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | same |
| SLVT share, each level | <= 25% | partition 0%; top @@SLVT@@ | `make level-metrics` |
| top trunk spread at the 14 gates, SS | within 20 ps | 17.5 ps | runs/llanidloes_rld_cts_regions.rst, 0d311ee |
| top insertion, SS (top flops; partition flops) | 350 ps; 595 ps | 562 ps; 482 ps | same; pending `top_clock_insertion` |
| skew within the top; top to partitions, SS | 80 ps; 100 ps | 102 ps; 36 ps | same; pending `top_clock_skew` |
| core_clk flops behind a regional gate | >= 95% | 99.65% | same |
| top setup at SS after the clock tree | >= 0 | -16.4 ps | same |
@@TOPROWS@@

## Use

The tools the project needs are the ASAP7 kit under
`$FLOW_HOME/platforms/asap7`, Yosys with `read_slang`, OpenROAD, Verilator,
Icarus Verilog, KLayout's Python module, Python 3.11 and the machine's
`signoff` command, which is the project's sign-off. Debian's `rumur` is needed
for `make model` only.

| command | what it does |
|---|---|
| `.ci/run` | the test command: function sign-off with mutants at both levels, the partition flow through placement, early sign-off of both levels, the floorplan and scan target check, the four-state reset check |
| `make place-channel`, `make place-top` | each level through placement, in `build/` |
| `make scan-shift-channel` | the scan shift simulation of every partition chain |
| `make model` | the two Murphi models of the update protocol |
| `make cases` | regenerate the testbench vectors from the reference model |
| `make signoff` | every level to GDS and the whole sign-off |

## Documents

- `doc/plan.rst`: the specification, with the unit sections in `doc/plan/`
- `doc/interface.rst`: ports, ring protocol, registers and the outcome where requests meet
- `doc/design_review.rst`: the review findings and the test or run that covers each
- `doc/model_check.rst`: the Murphi models
- `doc/flow.rst`, `doc/floorplan.rst`, `doc/flow_back.rst`: the flow, the top floorplan and power grid, the back end
- `runs/runs.rst`: the run table, with a record of each run that decided something
