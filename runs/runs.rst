Runs
====

One row per run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specification's uncertainty, with ideal
clocks before the clock tree. Hold is given at SS and FF. The record of each
run is the file named in its first column.

=============================== ========== ========= ========= ====== ============= =========== ===== ============ ==========
run                             level      commit    stage     WNS ps TNS ps        hold ps     ovfl  DRC          area um2
=============================== ========== ========= ========= ====== ============= =========== ===== ============ ==========
synth_entries.rst               channel    e1f9fca   synthesis .      .             .           .     .            3,302.6
rld_channel_place_io.rst        channel    19c764d   placement +49.1  0             +15.4/+2.1  .     .            3,763.5
rld_channel_place_io.rst        channel    9679834   placement +111.5 0             +17.3/+2.7  .     .            3,569.0
rld_channel_route.rst           channel    d8979e3   routed    +82.8  0             +29.9/+7.4  0     0            3,662
rld_channel_signoff.rst         channel    1c44539   sign-off  +82.9  0             +31.6/+8.9  0     0            3,627
llanidloes_rld_place.rst        top        .         placement -203.5 -536,727      .           .     .            .
llanidloes_rld_place.rst        top        d23e239   placement +0.6   0             .           .     .            .
llanidloes_rld_cts.rst          top        d23e239   clock     -312.8 -20,715       -5.0/-6.9   .     .            .
llanidloes_rld_cts.rst          top        d23e239   glob. rt. -785.4 .             .           0     .            .
llanidloes_rld_regions.rst      top        fa96126   placement -0.6   -0.1          .           .     .            .
llanidloes_rld_cts_regions.rst  top        0d311ee   clock     -16.4  -16.4         +18.1/+7.2  .     .            .
llanidloes_rld_cts_regions.rst  top        0d311ee   glob. rt. -31.4  -252.6        +11.6/-1.5  0     .            .
llanidloes_rld_route.rst        top        85514d4   routed    -29.0  -372.7        +3.1/-1.9   0     0            .
llanidloes_rld_signoff.rst      top        c974c2a   sign-off  -29.0  -372.7        +3.1/-1.9   0     0            12,860
rld_channel_scan_entry.rst      channel    7bc8cd1   placement +111.4 0             +18.9/+2.2  .     .            .
rld_channel_scan_entry.rst      channel    69bb65a   clock     +62.2  0             +31.6/+10.6 .     .            .
rld_channel_scan_entry.rst      channel    a81a7a9   sign-off  +104.8 0             +28.1/+9.3  0     0            3,635
llanidloes_rld_clock_budget.rst top        7bc8cd1   placement +6.2   0             .           .     .            .
llanidloes_rld_clock_budget.rst top        69bb65a   clock     +3.7   0             +18.0/+6.0  .     .            .
llanidloes_rld_clock_budget.rst top        69bb65a   glob. rt. -3.8   -7.4          +4.4/-18.4  0     .            .
llanidloes_rld_closure.rst      top        69bb65a   routed    -19.0  -36.7         -44.1/-33.6 0     0            .
llanidloes_rld_closure.rst      top        1fd07f2   sign-off  -19.0  -36.7         -38.2/-29.5 0     0            12,857
llanidloes_rld_clock_third.rst  top        a6f6008   clock     -3.5   -3.5          +18.8/+6.0  .     .            .
llanidloes_rld_clock_third.rst  top        a6f6008   glob. rt. -2.1   -2.1          +18.2/-0.9  0     .            .
llanidloes_rld_clock_third.rst  top        a6f6008   routed    -16.1  -47.6         -2.7/-18.5  0     0            .
llanidloes_rld_clock_third.rst  top        52fafd9   sign-off  +14.5  0             -1.8 FF     0     0            12,895
llanidloes_rld_clock_third.rst  top        e36cbfd   final     +19.3  0             +22.5/+5.0  0     0            .
llanidloes_rld_clock_third.rst  top        a8bc478   sign-off  +17.1  0             +22.5/+5.0  0     0            12,895
llanidloes_rld_sram_clock.rst   top        6dc74bf   sign-off  +7.4   0             -4.2 FF     0     .            .
llanidloes_rld_sram_clock.rst   top        b8455d9   sign-off  +0.3   0             -2.1 FF     0     .            .
llanidloes_rld_release.rst      channel    00292eb   sign-off  +104.8 0             +28.1/+9.3  0     0            3,635
llanidloes_rld_release.rst      top        00292eb   clock     -3.5   -3.5          +18.8/+6.0  .     .            .
llanidloes_rld_release.rst      top        00292eb   glob. rt. -0.3   -0.3          +18.2/-5.6  0     .            .
llanidloes_rld_release.rst      top        00292eb   routed    -18.5  -89.0         -2.1/-18.6  0     0            .
llanidloes_rld_release.rst      top        00292eb   final     +20.3  0             +22.0/+4.7  0     0            .
llanidloes_rld_release.rst      top        91a7f7e   sign-off  +16.9  0             +22.0/+4.7  0     0            12,893
llanidloes_rld_clock_fourth.rst top        60363cd   clock     +27.3  0             +9.7/+7.1   .     .            .
llanidloes_rld_clock_fourth.rst top        7c16f3f   glob. rt. +22.5  0             +12.1/+1.3  0     .            .
llanidloes_rld_clock_fourth.rst top        7c16f3f   routed    +1.1   0             +10.4/-2.8  0     0            .
llanidloes_rld_clock_fourth.rst top        f5191cc   final     +26.3  0             +21.4/+5.0  0     0            .
llanidloes_rld_clock_fourth.rst channel    f5191cc   sign-off  +104.8 0             +32.5/+10.0 0     0            3,635
llanidloes_rld_scan_clock.rst   channel    89883e3   sign-off  +104.8 0             +32.5/+10.0 0     0            3,635
llanidloes_rld_scan_clock.rst   top        89883e3   clock     +27.3  0             +9.7/+7.1   .     .            .
llanidloes_rld_scan_clock.rst   top        89883e3   glob. rt. +7.0   0             +11.4/+1.3  0     .            .
llanidloes_rld_scan_clock.rst   top        89883e3   routed    -1.2   -1.2          +12.2/-2.9  0     0            .
llanidloes_rld_scan_clock.rst   top        89883e3   final     +6.9   0             +20.4/+5.0  0     0            .
llanidloes_rld_scan_clock.rst   top        aee0af4   sign-off  +6.8   0             +20.4/+5.0  0     0            12,935
llanidloes_rld_repairs.rst      channel    23c35d3   sign-off  +103.5 0             +31.6/+10.0 0     0            3,631
llanidloes_rld_repairs.rst      top        3d6d0e2   clock     -103.6 -928.2        +17.1/+7.8  .     .            .
llanidloes_rld_repairs.rst      top        537a24b   clock     -9.9   -9.9          +12.9/+6.3  .     .            .
llanidloes_rld_repairs.rst      top        537a24b   glob. rt. -2.5   -2.5          +14.3/+0.1  0     .            .
llanidloes_rld_repairs.rst      top        537a24b   routed    -13.5  -31.3         +5.6/-9.6   0     0            .
llanidloes_rld_repairs.rst      top        5e7ef0a   final     +18.1  0             +20.1/+3.1  0     0            .
llanidloes_rld_repairs.rst      channel    af2b261   sign-off  +103.5 0             +31.6/+10.0 0     0            3,631
llanidloes_rld_repairs.rst      top        6558326   final     +18.1  0             +20.0/+5.1  0     0            .
llanidloes_rld_repairs.rst      top        5c6a5c1   sign-off  +18.1  0             +20.0/+5.1  0     0            12,917
llanidloes_rld_setup_guard.rst  channel    d0eeeb3   sign-off  +103.5 0             +31.6/+10.0 0     0            3,631
llanidloes_rld_setup_guard.rst  top        d0eeeb3   routed    -13.5  -31.3         +5.6/-9.6   0     0            .
llanidloes_rld_setup_guard.rst  top        d0eeeb3   final     +18.1  0             +20.0/+5.1  0     0            .
llanidloes_rld_setup_guard.rst  top        3e1e1cf   sign-off  +18.1  0             +20.0/+5.1  0     0            12,917
=============================== ========== ========= ========= ====== ============= =========== ===== ============ ==========

The first top placement ran on RTL from before commit d1d7cdb, in a build
folder that was not kept, so its commit is not given.

