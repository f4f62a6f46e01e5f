name,figure,value
llanidloes_rld,bench_cycles,172411
llanidloes_rld,bench_peak_events_per_kcycle,999.3
llanidloes_rld,bench_readout_ns,61858.8
llanidloes_rld,cell_area_um2,12917.3
llanidloes_rld,core_area_um2,93965.2
llanidloes_rld,die_area_um2,96796.3
llanidloes_rld,excepted_endpoints,122
llanidloes_rld,exceptions,24
llanidloes_rld,hold_slack_ns,0.004144
llanidloes_rld,max_delays_ns,10.941
llanidloes_rld,period_ns,0.941
llanidloes_rld,power_mw,109.758
llanidloes_rld,setup_slack_ns,0.018079
llanidloes_rld,synth_cells,88615
llanidloes_rld,timed_endpoints,58759
llanidloes_rld,wire_length_um,639651
rld_channel,bench_cycles,172411
rld_channel,bench_peak_events_per_kcycle,999.3
rld_channel,bench_readout_ns,61858.8
rld_channel,cell_area_um2,3631.44
rld_channel,core_area_um2,6350.41
rld_channel,die_area_um2,6720.39
rld_channel,excepted_endpoints,228
rld_channel,exceptions,21
rld_channel,hold_slack_ns,0.008195
rld_channel,max_delays_ns,10.941
rld_channel,period_ns,0.941
rld_channel,power_mw,3.00186
rld_channel,setup_slack_ns,0.103473
rld_channel,synth_cells,26470
rld_channel,timed_endpoints,18465
rld_channel,wire_length_um,108639
