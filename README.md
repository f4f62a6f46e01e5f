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

![placed channel partition, cells coloured by unit: ingest at the south edge, then classify and registers, the combining buffer, and the two eviction queues at the north edge](runs/rld_channel_place.png)

**Status: not signed off.** Both levels are placed; clock tree, routing and
the whole sign-off run are not done yet. The figures below say where each
comes from; open items stand in `signoff/pending`.

## Targets

| target | required | measured | run |
|---|---|---|---|
| partition setup at SS, placed, ideal clocks | WNS >= -47 ps | +111.5 ps | `make place-channel`, runs/rld_channel_place_io.rst, 9679834 |
| partition hold at SS / FF, placed, ideal clocks | >= 0 | +17.3 / +2.7 ps | same |
| partition utilization | 58% | 56.2% placed | `scripts/check_floorplan.py`, 9679834 |
| partition outline | 1:2, about 58 x 116 um | 58.428 x 115.020 um | same |
| partition cells | about 23,000 | 24,581 placed (26,471 synthesized) | runs/synth_entries.rst |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 | `signoff run --only bench`, 5af0ad7 |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | same |
| SLVT share, each level | <= 25% | 0% (LVT and RVT only) | synthesis and placement reports |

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
