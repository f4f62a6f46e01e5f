Top clock, third attempt, and the ECO stages
============================================

The routed top of runs/llanidloes_rld_closure.rst missed the trunk spread
(28.8 / 37.0 / 46.2 ps at SS / TT / FF against 20), the top's insertion
(387.6 ps at SS against 350) and its skew (94.5 ps against 80); three
clock-root inputs carried 477 ps of slew, and its functional hold ECO
stopped in its route. This record covers the causes read from that top,
the changes made for them (commit a6f6008) and the top rebuilt from its
placement with them (``make final-top THREADS=6 ROUTE_THREADS=10``, build
of a6f6008; the placement is that of 7bc8cd1, unchanged).

Causes read from the previous routed top
----------------------------------------

Clock report of ``5_3_fill`` hop by hop (``scripts/clock_report.py
--stages``) and the tree step's log of that build:

- The tree step balanced the trunk on wire estimates of 6.2 ohm/um and
  0.19 fF/um. The extracted branches gave 13.2 to 13.3 ohm/um and
  0.167 fF/um (``trunk_branch_6_net``: 192 um, 2,538 ohm, 32.0 fF;
  ``trunk_branch_0_net``: 227 um, 3,025 ohm, 33.9 fF). Routed, every
  endpoint arrived 6 to 31 ps later than estimated, the longest branches
  the most: solver 158.4 -> 189.1 ps, bank 7 150.7 -> 182.1 ps, the
  sequencer 158.8 -> 164.6 ps.
- The sequencer's gate hung on the spine behind four ``BUFx2`` delay cells.
  Their delay falls faster from SS to FF than a branch's wire delay: the
  gate read 164.6 ps at SS and 97.3 ps at FF, 14 ps ahead of every other
  endpoint at FF.
- Bank 7's region carried one RVT ``BUFx2`` after its gate, put there on a
  placement estimate that read it 13.5 ps ahead (rounded up to one cell of
  26 ps); routed, it took 50 ps and made bank 7 the latest region.
- The ring clock mux (``AO22x2``) drove the ring tree's two root buffers,
  ``clkbuf_0_ring_clk_root`` at (215.8, 2.2) and ``clkbuf_regs_0_`` at
  (64.6, 71.0), over one wire from (154.6, 59.1): 477 ps of slew at both.
- The solver's tree took 170 ps from its gate's input (gate and five
  levels), against 150 ps in the plan.

Changes (``cts.tcl``, ``trunk_balance.tcl``, ``eco_common.tcl``)
---------------------------------------------------------------

- Clock wires are estimated at 13.2 ohm/um and 0.167 fF/um.
- The sequencer's gate takes a branch from the centre like the others.
- A region whose tree exceeds 150 ps loses the buffer under its gate
  (the solver's: 160.6 ps at placement, the gate then drives 4 loads).
- Post-gate pads only in whole cells of 26 ps.
- A SLVT ``BUFx16f`` beside the ring mux drives the ring tree's roots.
- The functional ECO balances the trunk on the extracted top by stepping
  each endpoint's own buffers along SLVT, LVT and RVT (no routing change).
- ECO routes list an instance whose pin has no access point and run again
  (doc/flow_back.rst, ECO stages).

Placement estimate after the tree (``cts.tcl`` on ``4_place.odb``)
------------------------------------------------------------------

=================================== ================ ================
figure at SS, placement estimate    previous (69bb65a) this (a6f6008)
=================================== ================ ================
trunk before balance                63.5-160.5 ps    130.3-184.1 ps
trunk after balance                 146.7-164.9 ps   171.1-187.2 ps
region means, banks                 283.2-289.0 ps   306.8-312.6 ps
region mean, solver                 311.7 ps         343.9 ps
post-gate pads                      bank 7, sequencer sequencer
setup after repair                  +3.7 ps          -3.5 ps
hold SS / FF after repair           +18.0 / +6.0 ps  +18.8 / +6.0 ps
hold buffers                        2,890            3,230
=================================== ================ ================

The estimate now reads the routed figures more closely (solver 184.1 ps
estimated against 184.6 routed); the region means read later than before
for the same reason, not because the trees grew.

Global and detailed route
-------------------------

Global route: 0 overflow, 800.5 mm; after repair setup -2.1 ps at SS,
hold +18.2 / -0.9 ps at SS / FF. Detailed route: 0 violations,
640.3 mm, 957,129 vias, 45.7 minutes on 10 threads (peak 22.6 GB).
Extracted (``5_3_fill``): setup -16.1 ps at SS (TNS -47.6 ps), hold
-2.7 / -18.5 ps at SS / FF.

Clock report of the routed top before the ECO stages
----------------------------------------------------

``scripts/clock_report.py`` with the SPEF of ``5_3_fill``:

=========================================== ======== ======= ======= ======= ===============
figure                                      limit    SS      TT      FF      previous SS/TT/FF
=========================================== ======== ======= ======= ======= ===============
trunk arrival at the 14 gate inputs         190 ps   169-194 134-154 113-139 161-190 SS
trunk spread                                20 ps    24.6    19.7    25.8    28.8/37.0/46.2
insertion, top flops and SRAM clock pins    350 ps   350.4   280.7   244.4   387.6/307.9/265.2
insertion, partition flops                  595 ps   390.5   300.7   252.8   386.2/303.9/259.1
skew within the top                         80 ps    53.4    60.8    68.6    94.5/90.4/93.5
skew between top and partition flops        100 ps   93.6    80.8    77.0    93.0/86.4/87.4
core_clk flops behind a regional gate       95%      99.65%  .       .       99.65%
=========================================== ======== ======= ======= ======= ===============

Bank 6 sets the insertion (350.4 ps, trunk 193.5 ps, the latest
endpoint). The ring tree's root input reads 187.1 ps at TT
(``ring_clk_drive`` beside the mux, 13.5 ps at its output). A query over
all register clock pins at TT listed 58.5 ps as the largest clock-pin slew
on this database. That figure does not hold: timed on its own, one pin of
bank 6's leaf 10 reads 88.6 ps on the same database, the figure sign-off
gives on the final top (see below); why the two queries differed was not
found.

Trunk balance in the functional ECO
-----------------------------------

On the extracted top, the balance took the trunk from 168.9-193.5 ps to
184.2-195.2 ps at SS (spread 24.6 -> 11.0 ps) and its earliest arrivals
at FF from 96.2-119.2 to 99.3-118.8 ps (spread 23.0 -> 19.5 ps), in five
rounds, with one step taken back (channel 0's branch, 5.8 ps past the
target). The FF spread is held by the structure: the solver's and the
outer banks' branches are mostly wire, which slows little from FF to SS,
while the near endpoints' delay cells slow much more; a step that makes
one of them later at FF makes it later at SS as well.

A variant that takes as target the latest endpoint that cannot step
faster, and steps faster the endpoints beyond it, was tried on the same
database in a session of its own: SS spread 11.9 ps, FF 19.5 ps, no
better. It was not kept.

ECO stages
----------

Before this top was routed, the reworked ECO route was tried on the
previous top's ``5_3_fill`` (scratch folder, 8 threads): the first run
stopped at 40% of its first pass on the same pin as before
(``u_bank7/slot_issued[6]$_SDFF_PN0_/SE``), even with new cells a site
apart; the second run, with that flop's nets rerouted too, passed that
point, ended its first pass with 364 violations and was at 250 in its
second when it was stopped by hand: with the top's own detailed route
beside it, the two routers (24 and 23 GB) had filled the machine's 47 GB.
A detailed route in a fresh session of the routed partition with the wires
of 50 nets removed started over on every net (track assignment of all
wires, violations rising in its first pass), so a fresh session is not a
way to finish an ECO route.

Functional hold (``6_1_eco_func``, 10 threads): trunk balance as above;
hold at SS / FF from -13.1 ps (TNS -218.5 ps) to +5.1 ps with 57 hold
buffers (156 new or resized cells in all, 307 nets routed again); the
incremental route ended with 0 violations after 25.5 minutes (peak
25.8 GB). No pin without an access point this time.

Shift hold (``6_2_eco_shift``): -5.7 ps to +5.1 ps with 6 hold buffers
(16 new or resized cells, 31 nets), 0 violations after 23.2 minutes.

Electrical (``6_3_eco_electrical``), first version (commit 52fafd9): 55
slew violations repaired (82 buffers in 50 nets, 5 cells resized); the
clock trim then ran after that repair and stepped five buffers (sequencer
branch, banks 3 and 4 branches slower, the sequencer's post-gate cell and
bank 7's branch faster) to a trunk spread of 18.3 ps at SS, 16.9 ps at FF
(earliest arrivals) and a latest register of 350.0 ps in that session;
setup at SS from -11.7 to +2.5 ps (2 cells swapped to a faster Vt), hold
+1.6 ps after one buffer. Route: 0 violations after 26.2 minutes.

The final database of that version (``6_final``, 52fafd9, kept as
``build/top_s4a``) gave setup +17.1 ps at SS and hold +21.4 / -1.8 ps at
SS / FF (four endpoints at FF up to -1.8 ps, scan inputs of the
sequencer's registers from the gate control's ungated registers) in the
flow's own report, and in the clock report:

=========================================== ======== ======= ======= =======
figure                                      limit    SS      TT      FF
=========================================== ======== ======= ======= =======
trunk spread                                20 ps    25.0    11.5    20.0
insertion, top flops and SRAM clock pins    350 ps   353.1   283.2   247.0
insertion, partition flops                  595 ps   399.7   309.5   259.9
skew within the top                         80 ps    41.7    52.3    64.6
skew between top and partition flops        100 ps   88.3    78.6    77.5
=========================================== ======== ======= ======= =======

The trim's figures in its session (18.3 ps, 350.0 ps) did not hold on the
final database (25.0 ps, 353.1 ps). A session of its own on ``6_final``
read the same 25.0 ps and 353.1 ps before any step, and after the trim's
steps a new session on the written database read what the trim had read,
so the steps themselves are timed correctly; what differed was that in the
ECO session the trim ran after the slew repair, on nets whose parasitics
the repair had replaced by estimates. The trim now runs first, on the
extracted parasitics alone, with the sum of the figures' excesses as its
cost (commit e36cbfd); the largest share alone had stopped it with three
regions just over 350 ps. On the final database of 52fafd9 in a session of
its own, that version reached 15.8 ps at SS and 16.7 ps at FF (earliest
arrivals) and a latest register of 351.9 ps, in the solver's region, whose
trunk branch (SLVT ``BUFx24``) and tree (SLVT) cannot step faster. The
hold repair after the trim now keeps the 5 ps margin of the hold stages.

Electrical stage again and the final top (commit e36cbfd)
--------------------------------------------------------

``make final-top THREADS=4 ROUTE_THREADS=10`` ran ``6_3_eco_electrical``
again from ``6_2_eco_shift``, then the final database and the GDS. The
trim, first in the session on the extracted parasitics, stepped seven
buffers (the sequencer's branch, banks 3 and 4 branches slower; the
sequencer's post-gate cell, bank 7's branch, bank 6's and the sequencer's
delay cells faster) and ended at a trunk spread of 18.3 ps at SS, 16.9 ps at
FF (earliest arrivals) and a latest register of 349.2 ps. Then 55 slew
violations (82 buffers in 50 nets), setup at SS from -11.7 to +2.5 ps, and
hold again with 4 buffers to +5.1 ps; 91 new or resized cells, 150 nets
routed again, 0 violations after 36.6 minutes (the whole sign-off of the
earlier top ran beside it). The flow's own final timing on the extracted
top: setup +19.3 ps at SS (TNS 0), hold +22.5 / +5.0 ps at SS / FF.

Clock report of ``6_final`` (``scripts/clock_report.py --stages``):

=========================================== ======== ======= ======= =======
figure                                      limit    SS      TT      FF
=========================================== ======== ======= ======= =======
trunk arrival at the 14 gate inputs         190 ps   182-201 .       .
trunk spread                                20 ps    18.3    9.3     18.6
insertion, top flops and SRAM clock pins    350 ps   349.5   280.8   244.5
insertion, partition flops                  595 ps   398.0   310.0   260.4
skew within the top                         80 ps    46.6    51.8    63.9
skew between top and partition flops        100 ps   95.2    81.0    79.8
core_clk flops behind a regional gate       95%      99.65%  .       .
=========================================== ======== ======= ======= =======

Every figure of the clock report is within its limit at every corner. The
trunk reaches the sequencer's gate at 200.9 ps, over the 190 ps of the
budget in doc/plan.rst, which the report prints but does not judge; the
regions' trees are shorter than that budget allows, and the insertion limit
holds.

Clock-pin slew at TT (the project's query of ``6_final`` with its SPEF): 25
pins above 50 ps, the worst 88.6 ps on one leaf of bank 6
(``clknet_leaf_10_bank_clk[6]``, 31 sinks with an SRAM clock pin, SLVT
``BUFx16f`` with 20.7 ps at its output, 42 to 46 fF on the net). The same
pin reads 88.6 ps on ``5_3_fill`` when timed on its own, so the ECO stages
did not cause it; why one end of that net is so slow was not found in this
session.

Sign-off of the final top
-------------------------

``signoff run signoff/llanidloes_rld.toml --record`` at a8bc478 on the top
of e36cbfd, with the committed hand-off views (``make handoff``,
``make handoff-views``)::

   SIGNOFF OPEN llanidloes_rld (not signed off): 29 passed; open: clocks;
   not applicable: frozen, antenna, faults, record
   OPEN  clocks       11 of 13 items passed
         fail slew/func/TT: 88.626 ps (at most 60), u_bank6/u_pipeline1.fetch_word[4]$_DFF_P_/CLK; 8 of 13463 pins over
         fail slew/shift/TT: the same pins

================================ ============================================
item                             figure
================================ ============================================
setup func SS / TT / FF          +17.1 / +113.0 / +148.6 ps
hold func SS / TT / FF           +22.5 / +13.7 / +5.0 ps
setup shift SS / TT / FF         +4,466.8 / +4,518.0 / +4,549.6 ps
hold shift SS / TT / FF          +11.3 / +9.9 / +5.0 ps
electrical                       13 of 13 items pass (slew, capacitance)
rebuilt                          4 of 4 (the top's LEF and three Liberty views)
static drop                      1.27% (8.89 mV) at 109.4 mW
DRC; LVS                         0 beyond 127,772 stock markers; pass
coverage; mutants                99.7% / 99.4%; 90% (27 of 30), control 100%
cells                            89,451 synthesized, 83,927 logic
================================ ============================================

The mutant survivors are those of runs/llanidloes_rld_closure.rst under new
numbers: 18 (bank 2's gated clock inverted) and 23 (bank 4's enable stuck
at 1), which ``scripts/gate_check.sh`` kills, and 22 (the log2 exponent
offset), whose effect cancels in the log difference.

The partition's whole sign-off at a8bc478 (``signoff run
signoff/rld_channel.toml --record``): ``SIGNOFF PASS rld_channel``, 28
passed, its committed views rebuilt and equal, figures as in
runs/rld_channel_scan_entry.rst.

Project checks (``make project-checks`` on the final databases): clock
report, level metrics of both levels (top 0.537 of the plan's 0.52 within
0.02, partition 0.578; SLVT 569 cells, 0.6%), scan shift of every chain of
both levels (24 of 24 at the top), four-state reset and the clock gate
check pass; flat timing fails 6 of 24 checks:

================================================ ========== ===========
flat timing check                                flat       levels
================================================ ========== ===========
setup func SS, res_ready into the result reg.    -3.8 ps    +15.6 ps
hold func SS / FF, ring_out_* output ports       -15.8/-24.2 +34.5/+12.4
hold func FF, ring master into partition 0       -7.5 ps    +5.0 ps
setup shift SS / FF inside the partitions        7.5 / 15.0 ps less flat than alone
================================================ ========== ===========

The port paths take their reference differently in the flat run and in
sign-off; the ring path into partition 0 is 12.5 ps worse flat than with
the partition's timing view, and its cause was not found in this session.
