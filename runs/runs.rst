Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specification's uncertainty, with ideal
clocks before the clock tree. Hold is given at SS and FF. The record of each
run is the file named in its first column.

========================== ========== ========= ========= ====== ============= ========== ===== ============ ==========
run                        level      commit    stage     WNS ps TNS ps        hold ps    ovfl  DRC          area um2
========================== ========== ========= ========= ====== ============= ========== ===== ============ ==========
synth_entries.rst          channel    e1f9fca   synthesis .      .             .          .     .            3,302.6
rld_channel_place_io.rst   channel    19c764d   placement +49.1  0             +15.4/+2.1 .     .            3,763.5
rld_channel_place_io.rst   channel    (next)    placement +111.5 0             +17.3/+2.7 .     .            3,569.0
========================== ========== ========= ========= ====== ============= ========== ===== ============ ==========
