Top-level placement
===================

The top was placed four times with ``make place-top`` (4 threads, ideal
clocks, the partition's views from its placed database). Each run changed one
cause found in the previous run's paths or picture.

Run 1 had no placement guidance. The solver's 26,000 cells spread along the
whole strip between the partitions and the macro band, and its worst path
started at a select register whose net needed five repeaters (230 ps) before
about 20 gate levels::

   -203.5   slack (VIOLATED)   u_solver/step[0] -> u_solver/com_bad[13]

Run 2 guided the solver and result stream into the south-east corner beside
the result pins. The solver then met timing, but the drop on VDD rose to
2.79% on the thin M8 and M9 straps. Run 3 widened the upper grid (M8 at
12.5 um, M9 3.2 um at 50 um per net) and guided the ring master into the
south-west corner. The worst paths were then all in the banks, from the
shared buffer read through the field adders into the SRAM write pins::

   -86.7   slack (VIOLATED)   u_bank1/u_pipeline1.update_half -> u_bank1/u_sram1/u_macro/wd_in[116]

The RTL was changed at the cause (commits d1d7cdb and d23e239): the solver's
selects come from registered one-hot slot rings, and each bank pipeline reads
its delta and splits the word one stage earlier, so the update stage starts
from registers only. Run 4 on that RTL met setup.

===== ================= ============== ============ ========= ============= ===========
run   change            WNS SS (ps)    TNS SS (ns)  VDD drop  cells         utilization
===== ================= ============== ============ ========= ============= ===========
1     none              -203.5         -536.7       .         87,994        0.531
2     solver guide      -207.1         .            2.79%     .             .
3     grid, ring guide  -86.7          -105.4       1.97%     89,225        0.520
4     RTL timing fixes  +0.6           0            1.94%     92,108        0.520
===== ================= ============== ============ ========= ============= ===========

The die is 441.936 x 222.480 um (core 437.616 x 218.160 um), the strip
between partitions and macros 19.14 um. Only 23 to 29% of each bank's cells
fit in its 8 um channel, because a bank is 7,000 cells against the plan's
estimate of about 1,500, and the rest stand in the strip below its macros. A
guide for the sequencer at the centre made global placement diverge
(GPL-0305), so the sequencer stands at the east end of the band.

These runs timed the partitions by views of the placed partition, which
carry no clock tree. With the routed partition's views the run 4 database
reads -76.4 ps at SS with ideal clocks (runs/llanidloes_rld_cts.rst), because
the partition's boundary registers then see its 192 ps of insertion.

Not judged in these runs: hold (no clock tree yet, -155 ps at SS and -291 ps
at FF with ideal clocks), shift-mode timing, and timing inside the
partitions. The drop figures used default activity. A later report run with
the routed partition's power read 3.49% on VSS, over the top's 2.5% share,
which is open.
