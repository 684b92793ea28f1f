name,figure,value
rast_lane,cell_area_um2,4981.87
rast_lane,core_area_um2,7120.87
rast_lane,die_area_um2,7315.66
rast_lane,excepted_endpoints,3232
rast_lane,exceptions,14
rast_lane,hold_slack_ns,0.008534
rast_lane,max_delays_ns,10.8889
rast_lane,period_ns,0.8889
rast_lane,power_mw,10.7906
rast_lane,setup_slack_ns,0.03797
rast_lane,synth_cells,28971
rast_lane,timed_endpoints,22140
rast_lane,wire_length_um,184434
rast_top,bench_capsule_rate_pct,100.04
rast_top,bench_cycles,10658
rast_top,bench_quadratic_rate_pct,100.1
rast_top,cell_area_um2,6142.39
rast_top,core_area_um2,98411.5
rast_top,die_area_um2,233051
rast_top,excepted_endpoints,180
rast_top,exceptions,16
rast_top,hold_slack_ns,0.012992
rast_top,max_delays_ns,16.3334
rast_top,period_ns,0.8889
rast_top,power_mw,262.877
rast_top,setup_slack_ns,0.028743
rast_top,synth_cells,20504
rast_top,timed_endpoints,35076
rast_top,wire_length_um,890975
