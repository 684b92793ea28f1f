source flow/top/settings.tcl
source flow/top/corners.tcl
set out $::env(TOP_DIR)
read_db $out/8_repair.odb
source $platform/setRC.tcl
source flow/top/layers.tcl
source flow/top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# routes; the router stops on overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $out/reports/groute_congestion.rpt

# repair on the routed wires
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion.rpt

estimate_parasitics -global_routing
report_stage groute
write_db $out/9_groute.odb
