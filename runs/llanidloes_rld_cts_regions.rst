Top clock tree on the region-guided placement
=============================================

``make cts-top`` (4 threads) on the placement of
runs/llanidloes_rld_regions.rst, with the routed partition's views
regenerated from its final database. Slack is at SS with placement
parasitics, the clock figures from ``scripts/clock_report.py`` on
``5_1_cts.odb``.

The first runs on the new placement showed two causes, in their logs and in
a path report of the tree database (``5_1_cts_tree.odb``) that one of them
wrote before it stopped. The sequencer's tree came out at 622 ps
against 462 to 484 ps for the banks and the solver, so every other region
was padded by six buffers to it. Its sink region spanned 170 um, because
the sequencer's gate also clocks the ring master's 31 core-side registers
in the south-west corner and one scan lockup latch beside them. And the
worst setup path was the solver gate's enable, whose inverter had stayed
where the placer had put it, far from the gate that the script had moved::

   2   35.9  457.6  214.3  850.0 ^ u_solver_gate/enable_q$_SDFF_PN1_/QN
   1   33.7  458.8  485.6 1335.7 v u_solver_gate/_3_/Y (INVx1_ASAP7_75t_R)
                                 -350.6   slack (VIOLATED)

The script now places the inverter beside its gate, places each gate at the
centroid of its own registers, and gives each remote unit a branch of its
own. In run A the remote units' buffer hung on the gate's output during
tree building, and the tree builder put it on a macro tree with a buffer
ahead of the sequencer's registers, so the ICG drove 46 fF of wire (146 ps)
and the sequencer still came out at 637 ps. In run B that buffer is fed by
a second one beside the gate, joined only after the trees are built.

============================== ============ ============ ==========
figure at SS                   run A        run B        target
============================== ============ ============ ==========
trunk spread at 14 gates       17.7 ps      17.5 ps      20 ps
region padding buffers         6 to 7       0 to 1       .
sequencer tree                 637 ps       460 ps       .
top insertion, latest          750 ps       562 ps       350 ps
top skew                       138 ps       102 ps       80 ps
partition flops, insertion     459-482 ps   459-482 ps   595 ps
top to partition skew          178-187 ps   23-36 ps     100 ps
setup before repair            -160.5 ps    -106.6 ps    .
setup after repair             -40.8 ps     -16.4 ps     0
hold SS / FF                   +10.1/+1.2   +18.1/+7.2   0
hold buffers                   6,238        3,980        .
============================== ============ ============ ==========

The region trees of the banks now show 27 to 34 ps of skew and the
solver's 13 ps (466 ps within the top and 63 to 142 ps a bank before the
regions). The top skew of run B comes from the ring master's remote branch,
whose 160 um of wire put its 31 registers at 559 ps, 75 ps after the
sequencer's mean. The top's latest insertion is 562 ps against 350 ps: the
trunk reaches the gates at 285 to 303 ps and the trees below them take
some 180 ps more. Run B's worst setup path is the ``res_valid`` output
(-16.4 ps), and 99.65% of the ``core_clk`` flops stand behind a regional
gate.

The first run and three others stopped on script errors before writing a
database: a variable read before it was set, a tap net left out of the tree
builder's list (CTS-0056), a tap marked ``dont_touch`` while the tree
builder rewired it (ODB-0370), and taps left off the supply nets because
``global_connect`` skips ``dont_touch`` cells. One more was stopped by hand
in its hold repair (-175.7 ps, TNS -90.0 ns), after the lockup latch alone
had kept the sequencer at 742 ps and the padding at ten buffers a region.
