name,figure,value
jde_lane,bench_binned_per_kcycle,17607
jde_lane,bench_cdr_to_lanes_cycles,5
jde_lane,bench_dropped_crossings,0
jde_lane,bench_sample_to_tie_cycles,11
jde_lane,bench_sample_to_tie_spread_cycles,0
jde_lane,cell_area_um2,6777.98
jde_lane,core_area_um2,10368.7
jde_lane,die_area_um2,10593.2
jde_lane,excepted_endpoints,12
jde_lane,exceptions,10
jde_lane,hold_slack_ns,0.012581
jde_lane,max_delays_ns,1
jde_lane,period_ns,1
jde_lane,power_mw,12.1291
jde_lane,setup_slack_ns,-0.021081
jde_lane,synth_cells,46606
jde_lane,timed_endpoints,16984
jde_lane,wire_length_um,349361
jde_top,bench_binned_per_kcycle,17607
jde_top,bench_cdr_to_lanes_cycles,5
jde_top,bench_dropped_crossings,0
jde_top,bench_sample_to_tie_cycles,11
jde_top,bench_sample_to_tie_spread_cycles,0
jde_top,cell_area_um2,10707.1
jde_top,core_area_um2,142481
jde_top,die_area_um2,144117
jde_top,excepted_endpoints,252
jde_top,exceptions,17
jde_top,hold_slack_ns,0.005902
jde_top,max_delays_ns,3
jde_top,period_ns,1
jde_top,power_mw,277.53
jde_top,setup_slack_ns,-0.021798
jde_top,synth_cells,62396
jde_top,timed_endpoints,44856
jde_top,wire_length_um,1.05389e+06
