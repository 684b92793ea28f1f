name,figure,value
rast_lane,cell_area_um2,4983.49
rast_lane,core_area_um2,7289.18
rast_lane,die_area_um2,7486.42
rast_lane,excepted_endpoints,3232
rast_lane,exceptions,14
rast_lane,hold_slack_ns,0.009601
rast_lane,max_delays_ns,10.8889
rast_lane,period_ns,0.8889
rast_lane,power_mw,10.847
rast_lane,setup_slack_ns,0.031461
rast_lane,synth_cells,28971
rast_lane,timed_endpoints,22140
rast_lane,wire_length_um,179869
rast_lane_eco2,cell_area_um2,4983.49
rast_lane_eco2,core_area_um2,7289.18
rast_lane_eco2,die_area_um2,7486.42
rast_lane_eco2,excepted_endpoints,3232
rast_lane_eco2,exceptions,14
rast_lane_eco2,hold_slack_ns,0.009802
rast_lane_eco2,max_delays_ns,10.8889
rast_lane_eco2,period_ns,0.8889
rast_lane_eco2,power_mw,10.6511
rast_lane_eco2,setup_slack_ns,0.010207
rast_lane_eco2,synth_cells,28971
rast_lane_eco2,timed_endpoints,22140
rast_lane_eco2,wire_length_um,179869
rast_lane_eco3,cell_area_um2,4983.85
rast_lane_eco3,core_area_um2,7289.18
rast_lane_eco3,die_area_um2,7486.42
rast_lane_eco3,excepted_endpoints,3232
rast_lane_eco3,exceptions,14
rast_lane_eco3,hold_slack_ns,0.009802
rast_lane_eco3,max_delays_ns,10.8889
rast_lane_eco3,period_ns,0.8889
rast_lane_eco3,power_mw,10.6512
rast_lane_eco3,setup_slack_ns,0.010207
rast_lane_eco3,synth_cells,29182
rast_lane_eco3,timed_endpoints,22140
rast_lane_eco3,wire_length_um,179912
rast_top,bench_capsule_rate_pct,100.04
rast_top,bench_cycles,10658
rast_top,bench_quadratic_rate_pct,100.1
rast_top,cell_area_um2,4670.72
rast_top,core_area_um2,99740.3
rast_top,die_area_um2,237302
rast_top,excepted_endpoints,180
rast_top,exceptions,16
rast_top,hold_slack_ns,0.009577
rast_top,max_delays_ns,16.3334
rast_top,period_ns,0.8889
rast_top,power_mw,262.643
rast_top,setup_slack_ns,0.050863
rast_top,synth_cells,20447
rast_top,timed_endpoints,35088
rast_top,wire_length_um,883729
rast_top_eco1,bench_capsule_rate_pct,100.04
rast_top_eco1,bench_cycles,10658
rast_top_eco1,bench_quadratic_rate_pct,100.1
rast_top_eco1,cell_area_um2,4686.1
rast_top_eco1,core_area_um2,99740.3
rast_top_eco1,die_area_um2,237302
rast_top_eco1,excepted_endpoints,184
rast_top_eco1,exceptions,16
rast_top_eco1,hold_slack_ns,0.009649
rast_top_eco1,max_delays_ns,16.3334
rast_top_eco1,period_ns,0.8889
rast_top_eco1,power_mw,262.66
rast_top_eco1,setup_slack_ns,0.050863
rast_top_eco1,synth_cells,20946
rast_top_eco1,timed_endpoints,35094
rast_top_eco1,wire_length_um,890266
rast_top_eco2,bench_capsule_rate_pct,100.04
rast_top_eco2,bench_cycles,10658
rast_top_eco2,bench_quadratic_rate_pct,100.1
rast_top_eco2,cell_area_um2,4686.1
rast_top_eco2,core_area_um2,99740.3
rast_top_eco2,die_area_um2,237302
rast_top_eco2,excepted_endpoints,184
rast_top_eco2,exceptions,16
rast_top_eco2,hold_slack_ns,0.009726
rast_top_eco2,max_delays_ns,16.3334
rast_top_eco2,period_ns,0.8889
rast_top_eco2,power_mw,259.395
rast_top_eco2,setup_slack_ns,0.009655
rast_top_eco2,synth_cells,20946
rast_top_eco2,timed_endpoints,35094
rast_top_eco2,wire_length_um,890266
rast_top_eco3,bench_capsule_rate_pct,100.04
rast_top_eco3,bench_cycles,10658
rast_top_eco3,bench_quadratic_rate_pct,100.1
rast_top_eco3,cell_area_um2,4686.76
rast_top_eco3,core_area_um2,99740.3
rast_top_eco3,die_area_um2,237302
rast_top_eco3,excepted_endpoints,182
rast_top_eco3,exceptions,16
rast_top_eco3,hold_slack_ns,0.009726
rast_top_eco3,max_delays_ns,16.3334
rast_top_eco3,period_ns,0.8889
rast_top_eco3,power_mw,259.398
rast_top_eco3,setup_slack_ns,0.009333
rast_top_eco3,synth_cells,20437
rast_top_eco3,timed_endpoints,35093
rast_top_eco3,wire_length_um,890882
