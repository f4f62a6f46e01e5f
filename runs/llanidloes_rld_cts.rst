Top clock tree and global route
===============================

The placed top (the database of 12:17, built from commit d23e239) was taken
through ``make -f flow/llanidloes_rld_back.mk cts-top route-top`` with the
routed partition's views. The trunk is a BUFx16f root at the centre of the
strip, two buffers at the quarter points feeding the partition pins and four
BUFx12 at the eighth points feeding the top's gates, balanced by hand with
delay buffers. Local trees were built below each gate with
``clock_tree_synthesis -clk_nets``.

The per-region report (``scripts/clock_report.py``) at SS, placement
parasitics::

   g_bank_gate[1].u_gate   284.3   540.4   682.5  142.1   1107
   u_sequencer_gate        261.3   608.3   890.7  282.4    832
   u_solver_gate           266.0   463.2   479.2   16.0   3672
   u_channel0              280.6   447.9   464.4   16.5   3979
   trunk spread at the 14 gates 23.1 ps, top skew 466.2 ps, top insertion up to 890.7 ps

================================= ======= ======= ======= ===========
figure (ps)                       SS      TT      FF      target
================================= ======= ======= ======= ===========
trunk spread at the 14 gates      23.1    16.6    11.8    20
latest top insertion              891     693     583     350
skew within the top               466     382     336     80
partition flops, insertion        445-464 .       .       595
skew between top and partitions   243     177     144     100
================================= ======= ======= ======= ===========

99.65% of core_clk flops (29,277 of 29,381) are behind a regional gate.

The trunk is near its target, but every region's registers are spread over
much of the die: a bank is 7,000 cells and only a quarter of them fit in its
channel, and the sequencer's 832 flops have an average sink wire of 349 um.
The trees below the gates are therefore long and uneven, and the worst setup
path after the tree runs from the sequencer (clock at up to 890 ps) to bank 7
(460 ps). The cure lies in the front end: fences that keep each region's
cells together, which the present cell counts do not allow in the planned
outline.

================================= ============================
stage                             figures
================================= ============================
placed, ideal clocks              setup -76.4 ps (12:17 database)
clock tree and repair             setup -312.8 ps, TNS -20.7 ns; hold -5.0 / -6.9 ps SS / FF; 10,926 hold buffers; 15 min
global route                      0 overflow, 19.7% of tracks, 1,055.8 mm; setup -785.4 ps before its repair; 8 min
detailed route                    not run
================================= ============================

The routing job was stopped in its repair step when the session's time ran
out, so the top has no routed database, GDS or sign-off run.
