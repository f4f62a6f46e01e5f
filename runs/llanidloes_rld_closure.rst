Top closure on the rebuilt clock tree
=====================================

The top was taken again from synthesis (24 scan ports, the partition's
single scan clock entry, named-cell clock muxes) through placement, the
clock tree of runs/llanidloes_rld_clock_budget.rst, global and detailed
route and its ECO stages, against the rerouted partition of
runs/rld_channel_scan_entry.rst. ``make place-top`` ran on 6 threads,
``make final-top`` with ``THREADS=6 ROUTE_THREADS=12``, from commit 69bb65a
on; the fill of SLVT rows (2c4deb3) and the ECO route retry (6d7f163) came
in while it ran. Figures are at SS unless a corner is named.

Placement and scan
------------------

The region guides now hold the ring master's core side (187 cells, 33
registers) in the sequencer's column and its ring_clk side (360 cells) at
the west pins (``global_place.tcl``). Placed setup +6.2 ps, TNS 0, with the
placed partition's views. The top's 13,461 flops are stitched into 8 chains
on ``scan_in[23:16]``::

   chain 0 scan_in[16] scan_out[16] flops 1683 lockups 2 inversions 1683
   chain 7 scan_in[23] scan_out[23] flops 1676 lockups 0 inversions 1676

``scripts/check_floorplan.py --level llanidloes_rld`` on the placed top:
utilization 0.527 (target 0.52), die 439.344 x 220.320 um, chains of 1,676
to 1,683 flops, floorplan and scan targets met.

Tree, route and extraction
--------------------------

=============================== ================= ===================================
stage                           setup SS          hold SS / FF
=============================== ================= ===================================
after the tree and its repair   +3.7 ps           +18.0 / +6.0 ps (2,890 hold buffers)
global route, after repair      -3.9 ps           +4.6 / -18.3 ps
routed and extracted (5_3_fill) -19.0 ps          -44.1 / -33.6 ps
functional hold ECO             -19.0 ps          +5.0 ps, 197 buffers, 391 nets
=============================== ================= ===================================

Global route: 0 overflow, 803.7 mm. The 15 trunk nets were routed alone
as clock nets, on M6 and M7. Detailed route: 0 violations after 35.5
minutes on 12 threads, 643.0 mm, 956,546 vias, 0 antenna violations.

The test enables of the 14 gates were repaired in the clock tree stage
with the scan ports free (24 slew violations, 66 buffers in 24 nets).

The routed top misses setup by 19.0 ps on bank 5's request flag into its
SRAM's address, where two cells drive 16 to 18 fF with 210 to 256 ps of
slew::

     3   16.5  255.6  126.0  515.8 ^ u_bank5/_07732_/Y (INVx1_ASAP7_75t_R)
     2   18.0  209.8  119.4  635.3 v u_bank5/_07733_/Y (NAND2x1_ASAP7_75t_L)
                             -19.0   slack (VIOLATED)

The electrical ECO stage now repairs setup at SS after its slew repair.

Clock report of the routed top
------------------------------

``scripts/clock_report.py`` with the SPEF of ``5_3_fill``, before the ECO
stages:

=========================================== ======== ======= ======= ======= ===========
figure                                      limit    SS      TT      FF      first top
=========================================== ======== ======= ======= ======= ===========
trunk arrival at the 14 gate inputs         190 ps   161-190 129-166 111-157 269-288 SS
trunk spread                                20 ps    28.8    37.0    46.2    19.6
insertion, top flops and SRAM clock pins    350 ps   387.6   307.9   265.2   530.0
insertion, partition flops                  595 ps   386.2   303.9   259.1   472.2
skew within the top                         80 ps    94.5    90.4    93.5    92.2
skew between top and partition flops        100 ps   93.0    86.4    87.4    39.9
core_clk flops behind a regional gate       95%      99.65%  .       .       99.65%
=========================================== ======== ======= ======= ======= ===========

Bank 7 sets both the insertion and the skew. The tree's step padded it
with one RVT ``BUFx2`` after its gate on a placement estimate that read it
15 ps ahead of the latest region; routed, that buffer took 50 ps driving
the tree's root and put the region at 364 to 388 ps, 29 ps after the
solver, the next latest (341 to 359 ps). Without bank 7, the top's
insertion is 358.6 ps and its skew 65 ps. The electrical ECO stage takes
out the post-gate pads of any region beyond 350 ps on the extracted
database.

The trunk spread grows from SS to FF because the trunk is balanced at SS
with delay cells ahead of the near endpoints, whose delay falls faster
from SS to FF than the far branches' wire delay. The routed branches also
read up to 40.8 ps of wire (192 um to bank 7) against the estimate's
figures, so even at SS the spread is 28.8 ps.

What is still open
------------------

The shift hold ECO, the electrical ECO (slew, setup, bank 7's pad), the
final database, its GDS, the whole top sign-off and the project checks on
the final databases had not run when this record was written; the
functional hold ECO's incremental route stopped once on a pin without an
access point (DRT-1231 on ``u_bank7/slot_issued[6]``) and its retry routed
the whole top again.
