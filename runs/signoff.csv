name,figure,value
rld_channel,bench_cycles,172411
rld_channel,bench_peak_events_per_kcycle,999.3
rld_channel,bench_readout_ns,61858.8
rld_channel,cell_area_um2,3627.14
rld_channel,core_area_um2,6350.41
rld_channel,die_area_um2,6720.39
rld_channel,excepted_endpoints,228
rld_channel,exceptions,20
rld_channel,hold_slack_ns,0.008873
rld_channel,max_delays_ns,10.941
rld_channel,period_ns,0.941
rld_channel,power_mw,2.99843
rld_channel,setup_slack_ns,0.082936
rld_channel,synth_cells,26471
rld_channel,timed_endpoints,18465
rld_channel,wire_length_um,109704
