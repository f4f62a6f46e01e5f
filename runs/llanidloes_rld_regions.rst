Top placement with region guides
================================

The clock tree on the placed top of runs/llanidloes_rld_place.rst (run 4)
missed every insertion and skew target, because each gated region was
spread over much of the die (runs/llanidloes_rld_cts.rst). A probe of that
database gave the units' spans::

   bank0        centroid   46.1  163.7  bbox    24.9  119.6  285.4  211.9
   bank7        centroid  394.3  179.0  bbox   284.1  116.9  419.7  217.3
   u_sequencer  centroid  390.3  138.4  bbox    35.4   52.4  434.1  214.4

The aim of these runs was to hold each region together during global
placement. Each was judged at global placement or legalization, on four
threads with the placed partition's views, and the figures are the global
placer's own (ideal clocks, before repair).

Run A put one region on each bank, covering its column and half of each
neighbour's, and one on the centre of the strip for the sequencer. The
placer diverged on the sequencer's region (GPL-0305). Its log showed why:
every region counted the channels' soft blockages as fixed area::

   [INFO GPL-0015] Region area:                  1020.587 um^2
   [INFO GPL-0017] Fixed instances area:         3471.994 um^2
   [INFO GPL-0019] Utilization:                   -27.544 %

Run B lifted the blockages for global placement and laid them again after
it. The placer converged (worst slack -605.6 ps against -1,704.9 ps without
regions), but the picture showed the bank regions' cells over the macros.
A region sees no fixed cell unless it belongs to the region's group
(``Fixed instances: 0``).

Run C put each bank's two macros into its group and gave each bank exactly
its column. The macros then counted as fixed (2,825 um2 in each region) and
the cells kept to the channels and the strip, but legalization failed on
334 cells of the inner banks (DPL-0036), whose columns held 954 um2 of
cells in 1,141 um2 of rows, and the sequencer's region overlapped the foot
of banks 3 and 4.

Run D widened the bank channels from 8.0 to 11.9 um, within the 12 um of a
plain channel (832 um2 of channel rows, 1,533 um2 a column), and the trunk
gap between banks 3 and 4 from 5.4 to 13.0 um, which takes the sequencer's
region from the strip's foot to the core's north edge. Placement then
legalized with a largest displacement of 34.3 um.

===== ============================ ================ ======================= ==================
run   change                       global place WNS result                  judged at
===== ============================ ================ ======================= ==================
.     no regions (run 4)           -1,704.9 ps      spread regions          clock tree
A     column and sequencer regions .                GPL-0305                global placement
B     blockages lifted             -605.6 ps        cells over macros       picture
C     macros in the bank groups    -904.7 ps        DPL-0036, 334 cells     legalization
D     channel 11.9, trunk gap 13   -1,205.3 ps      legal, placed -0.6 ps   placement
===== ============================ ================ ======================= ==================

Runs A to C ran on the netlist of commit d23e239 in a scratch folder, run D
through ``make place-top`` on the current netlist (commit fa96126). After
run D's repair the top meets setup at SS within 0.6 ps (res_valid) with the
placed partition's views, and the static drop at placement is 1.07% on VDD
and 1.27% on VSS (3.49% before). Utilization is 52.7% of the core and the
die 439.344 x 220.320 um.

.. image:: llanidloes_rld_place.png

Not judged here: hold and the clock tree, which follow in the clock tree
run, and routability, which the global route judges.
