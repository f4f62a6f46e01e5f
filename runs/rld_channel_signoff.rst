Partition sign-off
==================

The whole sign-off was run on the routed partition after its ECO stage
(commit 1c44539, ``signoff run signoff/rld_channel.toml -j 4 --record``, in
``build/signoff/rld_channel``). Its last line::

   SIGNOFF PASS rld_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run before the ECO (``build/signoff_full_channel2``) had failed only on
shift-mode hold, and the one before that also on gate-level runs, where two
protocol assertions in the bank and sequencer fired on the random state
before the first reset (removed in commit c5fd966).

================================== ======================
figure                             value
================================== ======================
setup slack SS / TT / FF, func     +82.9 / +195.7 / +240.5 ps
hold slack SS / TT / FF, func      +31.6 / +18.5 / +10.0 ps
hold slack SS / TT / FF, shift     +24.8 / +16.7 / +8.9 ps
core_clk arrival SS / TT / FF      192 / 140 / 110 ps
clock skew, worst clock-pin slew   75 ps, 47.6 ps
die, core                          58.428 x 115.020 um, 56.268 x 112.860 um
cell area, signoff utilization     3,627 um2, 57.7%
logic cells, placed cells          23,406, 25,547
power (workload), static drop      3.00 mW, 0.16% (limit 0.5%)
wire length, vias                  109.7 mm, 256,630
DRC, router violations             0 (12,850 markers of kinds stock blocks show), 0
coverage lines / branches          99.1% / 98.0%
mutants all / control              93.3% / 100%
================================== ======================

The figures were recorded in ``runs/signoff.csv``. Not judged here: the
flat timing across the hierarchy and the per-region clock report, which need
the routed top.

The whole sign-off was run again at commit 0d311ee, with the bench's new
``wake`` run, on the same routed partition: ``SIGNOFF PASS rld_channel``,
27 checks passed and seven were not applicable, with the same timing,
drop, power and coverage figures (99.1% lines, 98.0% branches) and the
partition's mutant score at 100% of 30 (93.3% before).
