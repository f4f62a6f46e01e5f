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

The top's last ECO stage repairs shift hold at FF within a limit from
each endpoint's functional setup at SS, an estimate that the stage now
checks on its own routed result (doc/flow_back.rst, ECO stages). One `make -j2
signoff` of d0eeeb3 at the Makefile's thread counts, from an empty build
folder and resumed from its stamps in a second session
(runs/llanidloes_rld_setup_guard.rst), gives `SIGNOFF PASS rld_channel`
(29 passed) and `SIGNOFF PASS llanidloes_rld` (31 passed, the top's run at
3e1e1cf), each with its
record 18 of 18 (top: setup +18.1 ps at SS, hold +5.1 ps func and +4.1 ps
shift at FF), and hand-off views equal, byte for byte, to the committed
ones; its project checks pass seven of eight, flat timing failing 1 of 34
as on the earlier build (Targets, below), so the `make` ends with an
error.

**A listed miss: the top's functional setup at SS, -16.8 ps.** One
clean-checkout `make signoff` of e79303a (the flow before the setup
guard), run on two other machines, ended with `llanidloes_rld:slack:setup/func/SS`
at -16.8 ps (`res_ready` to `u_result/res_valid`, 1 of 29,402
endpoints) and with the record item `setup_slack_ns` failed on the same
figure; no pending row held either. The miss is not mended where it
occurred: no build has run on those machines since, their databases and
logs were not at hand, and why their builds differ from the ones here was
not found. On the clean build of d0eeeb3 here the guard changed no
outcome (its last stage put in the same 3 hold buffers as the build
without it), so the guard is not shown to mend that miss, and its limit
is an estimate by a ratio of buffer delays, not a bound. The last ECO
stage now also times the functional setup at SS of its own routed and
extracted result, and runs again with every endpoint below 0 ps held
free of added delay, failing the build if one stays below after three
runs (doc/flow_back.rst, ECO stages); that change has not yet run on a
whole build.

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

The first layout of this RTL passes `signoff run` at both levels, on a
build that is not one clean `make signoff`: one `make -j2 signoff
THREADS=4` in a fresh clone with an empty build folder took both levels to
their final databases, and the same build was taken on from the top's
fourth ECO stage through the fifth (6558326, `6_5_eco_shift_hold`: shift
hold at FF once more after the two later clock trims, and a repeater
halfway along the `ring_clk` pin's net to the ring clock mux;
runs/llanidloes_rld_repairs.rst). On it the
top's sign-off (`signoff run --record` at 5c6a5c1, on the top views
committed at 06c0c2a) ends `SIGNOFF PASS llanidloes_rld`, 30 passed:
setup +18.1 ps at SS, hold +5.1 ps functional and +4.1 ps in shift at FF,
0 routing and DRC violations, 639.7 mm of wire; and the partition's
(`signoff run --record` at af2b261) ends `SIGNOFF PASS rld_channel`,
28 passed. Seven of the eight project checks pass on that build (`make
project-checks` at 5dc7045, flow of 6558326): the clock report (16 of 16; insertion
341.3 ps at SS against 350, skew to the partitions 89.2 ps against 100;
runs/clock_report.rst), level metrics at both levels, scan shift (24 of 24
chains), the four-state reset check and the clock gate check. Flat timing
fails 1 of its 34 checks: in shift at FF the partitions' own paths read
5.8 ps better flat than in the partition alone, against the 5 ps allowed;
the path is a lockup latch's half-cycle hop from the partition's ring
clock tree to its core clock tree, with 4.5 ns of slack, and the partition's
shift SDC gives the falling edge 21 ps of late source latency where this
top delivers a smaller lag after the common path's credit (Targets,
below). No ECO script or metal change belongs to an earlier layout alone:
every ECO is a scripted stage of `make signoff`.

On the RTL before b411c41, release 1.0 (flow of 00292eb, doc/release.rst)
missed two of the project's checks (clock insertion 350.1 ps at SS against
350, and flat timing on port paths and shift setup inside the partitions),
and a build of the flow of 89883e3 from one `make signoff` in a fresh
clone passed all eight project checks and both levels' sign-off
(runs/llanidloes_rld_scan_clock.rst).

## Targets

Every row comes from the first layout of the current RTL (b411c41) with
the top's fifth ECO stage, named "this layout" below: the build of one
`make -j2 signoff THREADS=4` in a fresh clone with an empty build folder,
taken on from the top's fourth ECO stage by the flow of 6558326
(runs/llanidloes_rld_repairs.rst). A row that names another run says so.
The clean build of d0eeeb3 (runs/llanidloes_rld_setup_guard.rst; top
sign-off at 3e1e1cf, project checks of the same `make`) gave every
sign-off figure of these rows again, equal to runs/signoff.csv, and the
same flat timing miss. The clean-checkout build of e79303a on two other
machines missed the top's setup at SS; the two rows that it touches say
so.

| target | required | measured | run |
|---|---|---|---|
| partition sign-off | SIGNOFF PASS | PASS, 28 passed (`--record`), committed views rebuilt and equal | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition setup func SS / TT / FF | >= 0 | +103.5 / +188.8 / +235.4 ps | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition hold func SS / TT / FF | >= 0 | +31.6 / +18.6 / +10.0 ps | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition hold shift SS / TT / FF | >= 0 | +28.7 / +18.3 / +8.2 ps | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition clock-pin slew at TT | <= 60 ps | 50.9 ps | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition die area | <= 6,790 um2 | 6,720.4 um2 (58.428 x 115.020 um) | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition utilization (plan's count) | 58% | 57.8% | this layout (flow of 6558326), `make project-checks` at 5dc7045 |
| partition static drop | <= 0.5% | 0.12% at 3.00 mW | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition cells | about 23,000 | 23,405 logic, 26,470 synthesized | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| partition coverage; mutants | 90% lines and branches; 85% | 99.1% / 98.5%; 100% | this layout, partition (flow of 3d6d0e2, sign-off at af2b261; runs/llanidloes_rld_repairs.rst) |
| top sign-off | SIGNOFF PASS | PASS, 30 passed (`--record`), committed views rebuilt and equal; `--release` not run on this layout; **failed** in one clean-checkout `make signoff` of e79303a on two other machines (setup at SS -16.8 ps and its record item) | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top cells | 90,000 planned, at most 135,000 | 88,615 synthesized, 83,147 logic | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top die area | <= 98,000 um2 | 96,796 um2 (439.344 x 220.320 um) | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top utilization, placed / final (plan's count) | 52% | placed not measured on this layout (release run, flow of 00292eb: 52.7%); final 53.7% | this layout (flow of 6558326), `make project-checks` at 5dc7045 |
| top scan chains | at most 1,750 flops, 8 chains | 1,677 to 1,683 | this layout (flow of 6558326), `make project-checks` at 5dc7045 (scan shift) |
| scan shift, routed netlists | every chain | 24 of 24 chains at the block's pins (top 1,677 to 1,683 flops, partition 1,131 to 1,133), 4 of 4 in the partition alone | this layout (flow of 6558326), `make project-checks` at 5dc7045 |
| top setup at SS: after the tree / global route / extracted before the ECOs | >= 0 | -9.9 / -2.5 / -13.5 ps | this layout, top (flow of 537a24b; runs/llanidloes_rld_repairs.rst), the flow's own timing |
| top setup SS / TT / FF, func | >= 0 | +18.1 / +98.2 / +132.7 ps; **missed** in one clean-checkout `make signoff` of e79303a on two other machines: -16.8 ps at SS (`res_ready` to `u_result/res_valid`), not mended there | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst); the miss: that build's sign-off output on the other machines (not run here; Status, above) |
| top hold SS / TT / FF, func | >= 0 | +20.0 / +13.4 / +5.1 ps | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top setup SS / TT / FF, shift | >= 0 | +4,420.1 / +4,479.4 / +4,515.3 ps | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top hold SS / TT / FF, shift | >= 0 | +20.0 / +13.4 / +4.1 ps | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top slew; clock-pin slew | 320 ps; 60 ps | pass; 32.3 ps | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top routing | no violation | 0 after the detailed route (flow of 537a24b, 86.3 min on 14 threads) and after each ECO route; 639.7 mm, 954,446 vias | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top DRC; LVS | no violation; pass | 0 beyond 128,153 stock markers; pass | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top static drop; power | <= 2.5% | 1.80% (12.61 mV); 109.8 mW | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst) |
| top coverage; mutants | 90%; 85% of 30 | 99.7% / 99.3%; 90% (27 of 30), 100% control | this layout, top (flow of 6558326, sign-off at 5c6a5c1; runs/llanidloes_rld_repairs.rst); the two clock-gate survivors fail `scripts/gate_check.sh` |
| top trunk spread SS / TT / FF | within 20 ps | 19.3 / 14.6 / 18.0 ps | this layout, top (flow of 6558326, `make handoff` at d6600e1; runs/clock_report.rst) |
| top insertion, SS (top flops and SRAM pins; partition flops) | 350 ps; 595 ps | 341.3 ps; 382.9 ps (release 1.0: 350.1 ps, missed) | this layout, top (flow of 6558326, `make handoff` at d6600e1; runs/clock_report.rst) |
| top skew, SS (within the top; to the partitions) | 80 ps; 100 ps | 47.6 ps; 89.2 ps | this layout, top (flow of 6558326, `make handoff` at d6600e1; runs/clock_report.rst) |
| top trunk arrival at the gates, SS | budget 190 ps (doc/plan.rst) | 181.0 to 193.1 ps | this layout, top (flow of 6558326, `make handoff` at d6600e1; runs/clock_report.rst) |
| core_clk flops behind a regional gate | >= 95% | 99.65% | this layout, top (flow of 6558326, `make handoff` at d6600e1; runs/clock_report.rst) |
| flat timing, both modes at SS and FF | no violation, levels agree within 5 ps | 1 of 34 checks fails: in shift at FF the partitions' own paths read 5.8 ps better flat than alone (worst a lockup latch's half-cycle hop from the ring clock tree to the core clock tree, 4.5 ns of slack; the partition's shift SDC gives the falling edge 21 ps of late source latency, and this top's fall lag at the pin after the common path's credit is smaller); flat setup +18.1 ps and hold +5.1 / +4.1 ps (func / shift at FF), the top's own paths and the port budgets' references agree flat and with the models | this layout (flow of 6558326), `make project-checks` at 5dc7045; all 34 checks passed on the build of 89883e3 (runs/llanidloes_rld_scan_clock.rst) |
| SLVT share | <= 25% | partition 0%; top 0.6% (592 cells: clock tree, the SRAM clock buffers and the ring_clk repeater) | this layout (flow of 6558326), `make project-checks` at 5dc7045 |
| throughput, lowest quadrant | >= 995 events per 1,000 cycles | 999.3 with ev_clk at 1.6 ns; at 2.0 ns the port can carry at most 941 events per 1,000 cycles (two events per 2.0 ns against 0.941 ns cycles, by arithmetic, not a run) | bench of both levels' sign-off on this layout (top at 5c6a5c1, partition at af2b261) |
| read-out, frame end to last result | <= 70,000 ns | 61,859 ns | bench of both levels' sign-off on this layout (top at 5c6a5c1, partition at af2b261) |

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
| `make signoff` | both levels to GDS with every ECO stage, the hand-off views, `signoff run` on each level (partition first) and then the project checks; fails if any of them misses. The detailed router's result depends on its thread count, which the route stamps record: the committed partition views come from `THREADS=4`, the committed top views from `ROUTE_THREADS=14` (release 1.0's from 10), and a clean build at the default of 12 gives the same views byte for byte (runs/llanidloes_rld_setup_guard.rst) |
| `make project-checks` | the project's own checks on the final databases: per-region clock report against its limits at SS, TT and FF, level metrics, flat timing in both modes, scan shift of every chain, four-state reset, clock gate check |
| `make handoff`, `make handoff-views` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC and the clock report of both levels in `build/handoff/`; the LEF and Liberty copies under `views/` |
| `make setup-check-test` | the top's shift hold ECO scripts on the placed top: `setup_check.tcl` must fail (exit code 4, every endpoint listed) where the functional setup at SS is below 0 ps, pass below the worst, stop on missing parasitics, and the hold-off limits of `eco_shift_hold.tcl` must leave a held endpoint 0 to 0.1 ps; not part of `.ci/run`, since CI does not place the top |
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
