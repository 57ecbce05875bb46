name,figure,value
drongo_awg,bench_dac_gap_cycles,0
drongo_awg,bench_marker_to_dac_cycles,7
drongo_awg,bench_update_cycles,532
drongo_awg,cell_area_um2,573316
drongo_awg,core_area_um2,2.22017e+06
drongo_awg,die_area_um2,2.35567e+06
drongo_awg,excepted_endpoints,7413
drongo_awg,exceptions,18
drongo_awg,hold_slack_ns,0.041475
drongo_awg,marker_to_dac_spread_cycles,0
drongo_awg,max_delays_ns,7.143
drongo_awg,period_ns,7.143
drongo_awg,power_mw,39.8263
drongo_awg,setup_slack_ns,0.056256
drongo_awg,synth_cells,31660
drongo_awg,timed_endpoints,22414
drongo_awg,wire_length_um,1.94067e+06
drongo_awg_eco2,bench_dac_gap_cycles,0
drongo_awg_eco2,bench_marker_to_dac_cycles,7
drongo_awg_eco2,bench_update_cycles,532
drongo_awg_eco2,cell_area_um2,566964
drongo_awg_eco2,core_area_um2,2.22017e+06
drongo_awg_eco2,die_area_um2,2.35567e+06
drongo_awg_eco2,excepted_endpoints,7405
drongo_awg_eco2,exceptions,18
drongo_awg_eco2,hold_slack_ns,0.067027
drongo_awg_eco2,marker_to_dac_spread_cycles,0
drongo_awg_eco2,max_delays_ns,8.333
drongo_awg_eco2,period_ns,8.333
drongo_awg_eco2,power_mw,34.3804
drongo_awg_eco2,setup_slack_ns,1.11956
drongo_awg_eco2,synth_cells,31159
drongo_awg_eco2,timed_endpoints,22388
drongo_awg_eco2,wire_length_um,1.97724e+06
