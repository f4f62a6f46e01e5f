Top clock tree built to the budget
==================================

The first routed top missed the clock budget of doc/plan.rst: its trunk
reached the 14 gates at 269 to 288 ps at SS and the trees below them added
about 180 ps, 530 ps at the latest top flop against 350 ps
(runs/llanidloes_rld_signoff.rst). Every idea below was judged on the placed
top after the tree (``cts.tcl`` on ``4_place.odb``, 4 to 6 threads), with
the timer's placement estimates and the arrivals that the script prints,
before any route. Runs 1 to 3 read the previous partition's views, run 4
the rerouted partition of runs/rld_channel_scan_entry.rst.

Trunk
-----

Run 1 kept a spine down the trunk gap and a bar along the strip with a
LVT BUFx16f every 80 um. Each hop cost some 51 ps, 35 ps of it in the
buffer, and the root mux (the RTL's AO22x2 in RVT) 40 ps::

   u_core_clk_mux/u_mux AO22x2_ASAP7_75t_R  in    1.9 out   41.9
   trunk_west_0         BUFx16f_ASAP7_75t_L in   91.1 out  126.7
   trunk_west_1         BUFx16f_ASAP7_75t_L in  143.5 out  179.6
   trunk_west_2         BUFx16f_ASAP7_75t_L in  194.1 out  226.4

Run 2 took SLVT buffers on 110 um segments, the mux in LVT, and clock wires
estimated at the routed rule (half of M6's resistance, 6.2 ohm/um, since
the trunk is routed on M6 and M7 at twice the width): 262 ps to the solver.
The bar's repeaters still carried every gate's stub.

Run 3 drove each endpoint from a branch buffer of its own at the centre of
the strip, so that every path passes the same three buffers and the
branches differ only in wire. The two outer partitions still read 179 ps:
the timer estimates a net into a macro's pin as a signal wire, five times
the trunk's resistance per micron (51 ps over 110 um)::

   trunk_branch_5  BUFx16f_ASAP7_75t_SL in 97.7 out 122.6 hpwl 110.5 -> u_channel0/core_clk 174.3
   trunk_branch_8  BUFx16f_ASAP7_75t_SL in 97.7 out 124.2 hpwl 100.2 -> trunk_delay_3/A     130.4

Each partition branch now ends in a buffer at the pin. In the same run the
arrival at the three gates without a delay cell jumped by 60 to 90 ps once
their enable registers were hung on the branch beside the gate; the same
change made in a separate session on the saved tree moved the solver's
gate from 156.8 to 251.1 ps with 379 ps of slew, which is an artefact of
the estimate and not of the wire. Each enable register now hangs behind a
buffer of its own. Those late readings had padded every other region by
four to five buffers.

Regions
-------

The gates take the kit's ICGx5 in LVT in place of the RTL's ICGx2 in RVT,
and the trees SLVT BUFx12 and BUFx16f. A region is padded only where it is
more than 15 ps ahead of the latest, instead of to the latest. The ring
master's core side (187 cells, 33 registers) is placed in the sequencer's
column, so that no register stands on a remote branch.

================================ ========== ========== ========== ==========
figure at SS, placement estimate run 1      run 2      run 4      budget
================================ ========== ========== ========== ==========
trunk before balance             87-292 ps  65-262 ps  64-161 ps  .
trunk after balance              .          242-263 ps 147-165 ps 190 ps
gate and tree, banks             .          123-126 ps 122-134 ps 150 ps
gate and tree, solver            .          142 ps     153 ps     150 ps
latest region                    .          389 ps     323 ps     350 ps
setup after repair               .          .          +3.7 ps    0
hold SS / FF after repair        .          .          +18.0/+6.0 0
hold buffers                     .          .          2,890      .
================================ ========== ========== ========== ==========

Run 4 is ``make cts-top`` at commit 69bb65a (6 threads, 7 minutes). The
trunk nets are the only nets routed as clocks: ``global_route.tcl`` sets
every other clock net's type to signal and gives the trunk nets the clock
layers M6 and M7 and a rule of twice the width and spacing. A global route
of the previous tree with that setting put the trunk's nets on M6 and M7
alone. What the routed top gives is in the run record of its sign-off.

Not checked here: the per-region clock report with the routed parasitics,
and any corner but SS. The solver's tree, 153 ps at SS, is 3 ps over the
150 ps of the plan in this estimate.
