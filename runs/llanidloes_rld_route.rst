Top routing
===========

The clock tree of runs/llanidloes_rld_cts_regions.rst (run B) was routed
with ``make route-top``. Signals use M2 to M7 and clocks M4 to M7, with
the layer adjustments of the partition.

The global route had no overflow on any layer and used 14.4% of the
derated tracks, against 19.7% and 1,055.8 mm on the spread placement
before the regions::

   Total          7644339       1103204           14.43%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 809257 um

After slew, capacitance and setup repair on its parasitics the top read
-31.4 ps of setup at SS (TNS -252.6 ps) and -1.5 ps of hold at FF. Hold is
left to the ECO stage.

The first detailed route, on 8 threads, reached no violation after seven
iterations and 56 minutes (22,534, 2,996, 1,834, 86, 6, 6 and 0 violations),
but its session stopped on a script error right after the route, before the
database was written: the script file had been changed while the session
was running, and OpenROAD reads its script as it goes. The detailed route
was therefore made a stage of its own (``detail_route.tcl``), which starts
from the saved global route, and was run again on 12 threads.

The second detailed route, on 12 threads from the saved global route, took
37 minutes through the same seven iterations and violation counts, and
left none::

   [INFO DRT-0199]   Number of violations = 0.
   detailed route: 0 violations

Its wire length is 646.6 mm with 961,139 vias. The antenna check found no
violation on the routed wires.
