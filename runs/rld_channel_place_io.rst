Partition placement ignored its pins
====================================

The first placed partition (``make place-channel`` at commit 19c764d) met
timing at the slow corner with 49.1 ps to spare, but its picture showed the
units in the reverse of the data flow. The ingest FIFO stood against the north
edge although its 66 event pins are on the south edge, and both eviction
queues stood in the south half although their 150 pins are on the north edge.
Every event word and every evicted record therefore crossed the partition
twice.

The cause was one option. ``flow/rld_channel/global_place.tcl`` ran
``global_placement -timing_driven -skip_io``, which leaves the ports out of the
wirelength, an option meant for a first placement before the pins exist. Here
the pins are placed in the floorplan stage, so the option was dropped.

The placer's own lines, before and after::

   420 |   0.1021 |  8.213034e+04 |   +0.00% |  2.44e-05 |
   404 |   0.0996 |  5.951141e+04 |          |  3.01e-05 |

============================== ============ ============
figure                         with skip_io without
============================== ============ ============
global placement HPWL (um)     82,136       59,511
setup WNS at SS (ps)           +49.1        +111.5
setup TNS at SS (ps)           0            0
hold WNS at SS / FF (ps)       +15.4 / +2.1 +17.3 / +2.7
cells after repair             27,016       24,581
cell area (um2)                3,763.5      3,569.0
utilization                    0.593        0.562
============================== ============ ============

Both runs used 4 threads and ideal clocks. The repair buffers that the long
cross-partition nets had needed are gone, so utilization fell below the 58%
target. The outline is kept, because clock tree and hold repair will add cells
again, and the figure is measured again after routing. Shift-mode timing and
IR drop were not judged in either run.
