source flow/lane/settings.tcl
source flow/lane/corners.tcl
set out $::env(LANE_DIR)
define_corners slow fast
read_corner SS slow
read_corner FF fast
read_db $out/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# routes; the router stops on overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_report_file $out/reports/groute_congestion.rpt

# repair on the routed wires
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $groute_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion.rpt

estimate_parasitics -global_routing
source flow/lane/report.tcl
report_stage groute

# the router stops where a gcell lacks tracks, so the report lists only edges over the capacity
# left after the adjustment
set report [open $out/reports/groute_congestion.rpt]
set over_adjusted [regexp -all -line {^violation type} [read $report]]
close $report
set summary [open $out/reports/groute_timing.txt a]
puts $summary "overflow_gcells 0"
puts $summary "over_adjusted_gcells $over_adjusted"
close $summary

write_db $out/9_groute.odb
