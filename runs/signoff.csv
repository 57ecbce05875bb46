name,figure,value
drongo_awg,bench_dac_gap_cycles,0
drongo_awg,bench_marker_to_dac_cycles,7
drongo_awg,bench_update_cycles,532
drongo_awg,cell_area_um2,566407
drongo_awg,core_area_um2,1.76233e+06
drongo_awg,die_area_um2,1.88307e+06
drongo_awg,excepted_endpoints,7419
drongo_awg,exceptions,18
drongo_awg,hold_slack_ns,0.069258
drongo_awg,marker_to_dac_spread_cycles,0
drongo_awg,max_delays_ns,7.143
drongo_awg,period_ns,7.143
drongo_awg,power_mw,39.5619
drongo_awg,setup_slack_ns,0.120151
drongo_awg,synth_cells,31623
drongo_awg,timed_endpoints,22432
drongo_awg,wire_length_um,1.7592e+06
