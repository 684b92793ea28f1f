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
