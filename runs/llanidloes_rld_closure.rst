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
trunk arrival at the 14 gate inputs         190 ps   161-190 122-159 97-144  269-288 SS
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

ECO stages
----------

The functional hold ECO on the extracted top placed 197 buffers and took
hold at SS and FF from -44.1 and -33.6 ps to +5.0 ps. Its incremental
route stopped at 40% of its first pass on a pin without an access point::

   [ERROR DRT-1231] Pin u_bank7/slot_issued\[6\]$_SDFF_PN0_/SE does not have access point

The stage's retry took the wires off that flop's nets and ran the router
again in the same session, which then routed the whole top once more and
ended after 34 minutes with 177 violations (68 shorts, 61 spacing, 42 end
of line keep-out), so the stage stopped without writing its database. The
shift hold ECO, the electrical ECO, the final database and its GDS did not
run. The next attempt is the retry in a session of its own, started from a
database written before the detailed route.

Sign-off of the routed top before its ECO stages
------------------------------------------------

``signoff run signoff/llanidloes_rld.toml -D build=build/top_eco1 --record
-j 12``, where build/top_eco1 holds links to ``1_synth.v`` and to
``5_3_fill.odb``, ``.def``, ``.v`` and ``.spef`` as ``6_final`` and a GDS
streamed from that DEF by ``gds.py`` (SLVT cells included). It took 35
minutes::

   SIGNOFF FAIL llanidloes_rld (not signed off): 26 passed; failed: slack,
   clocks; open: electrical; not applicable: frozen, antenna, rebuilt,
   faults, record

Passed: lock, size (89,451 synthesized cells against 135,000), placement,
structure, design, bench (21 of 21), coverage (99.7% of lines, 99.4% of
branches), equiv, crossings, macros, parasitics, corners, lvs, power
(109.4 mW), exceptions, constrained, sdc, ir (1.27% at the bump sites),
routing, gatesim, drc (0 beyond stock markers), rtl, mutants (90% of all,
100% of control), levels and goals (die 96,796 um2 against 98,000).

========================= ================================================ ====================================
check                     worst item                                       cause
========================= ================================================ ====================================
setup func SS             -19.0 ps, bank 5's request flag to its SRAM      slews on two long nets; the
                          address, 4 endpoints                             electrical ECO repairs setup
hold func SS / TT / FF    -38.2 / -30.8 / -29.5 ps, scan_in[23] into       functional hold ECO not closed
                          bank 7's scan inputs, 2 to 61 endpoints
hold shift SS / TT / FF   -66.9 / -45.2 / -40.1 ps, ring_in_data into      shift hold ECO not run
                          the ring master's pin registers, 7 to 67
slew func and shift       477 ps at SS on 3 pins, the inputs of the ring   a weak driver (the ring mux's
                          tree's and the ungated tree's root buffers       AO22x2, the ungated tap's BUFx4)
                                                                           over a long wire to the root
clock-pin slew TT         76.3 ps on 7 of 13,463 pins, bank 4's leaves     leaf nets of one bank's tree
core_clk port skew SS     55.0 ps against 47.1 ps, 2 of 67 port registers  bank 7's post-gate pad
========================= ================================================ ====================================

The gates' test enables (580 ps on the first routed top) and the ring clock
mux's select (519 ps) no longer appear among the slew items. The run
wrote the top's 16 main figures to ``runs/signoff.csv``. Two of its failing
items (hold in func at SS and TT, the core_clk port skew) had no pending
row at the start of the run. With ``signoff/pending`` brought up to date
(1fd07f2), a second run on the same database (``-j 14``, 33 minutes) gave
the same figures and::

   SIGNOFF OPEN llanidloes_rld (not signed off): 27 passed; open: slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

Its record check compared the 18 recorded figures and passed.

Project checks on the same database
-----------------------------------

``make project-checks TOP_BUILD=build/top_eco1 THREADS=3``:

======================== ======= ==================================================================
check                    verdict figures
======================== ======= ==================================================================
clock report             FAIL    the table above; insertion 387.6 / 307.9 / 265.2 ps, skew 94.5 /
                                 90.4 / 93.5 ps, trunk spread 28.8 / 37.0 / 46.2 ps at SS / TT / FF
level metrics, partition PASS    utilization 0.572, SLVT 0%, layers M1-M6
level metrics, top       PASS    utilization 0.536, 579 SLVT cells (0.6%), layers M1-M7
flat timing              FAIL    func setup -19.0 ps SS, hold -26.2 / -27.6 ps SS / FF, shift hold
                                 -9.0 ps SS on the top's ports; inside the partitions hold flat
                                 and alone agree in both modes (shift +33.4 ps at SS)
scan shift, partition    PASS    4 of 4 chains
scan shift, top          PASS    24 of 24 chains, 1,131 to 1,683 flops
four-state reset         PASS
clock gate check         PASS    12 runs, and the copy with bank 4's enable stuck at 1 fails
======================== ======= ==================================================================

Flat timing's shift setup inside the partitions reads 10.1 and 16.0 ps
less flat than alone at SS and FF (4.57 ns of slack), outside its 5 ps
rule. The flat shift hold that the first routed top missed by 190.3 ps
now agrees with the partition timed alone.

Mutants
-------

Sign-off's mutation run on the top keeps three survivors of 30 (90%, bar
85%): bank 2's gate with an inverted clock, bank 4's gate enable held at 1,
and the constant 25 changed to 29 in ``5'd25 - normal_zeros`` of
``rld_log2``. The first two show nothing at the ports in zero-delay
simulation, and sign-off does not let the bench reach inside the design.
``scripts/gate_check.sh`` runs the unchanged bench inside
``tb/gate_check_tb.sv``, which watches every regional gated clock: a copy of
the RTL with each of those two changes fails it (an output that rises while
core_clk is 0, and bank 4's clock still running while bank 4 is idle). The
third cancels exactly: ``exponent_q`` reaches the result only as its
exponent field, so every log2 result grows by the same 4 x 2^16 modulo
2^21; ``u_log2`` is the module's only instance, and the solver reads its
result only as ``log_a`` and as the 21-bit difference ``log_a -
log_result``, in which the offset cancels.
