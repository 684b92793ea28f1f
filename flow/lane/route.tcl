source flow/lane/settings.tcl
source flow/lane/corners.tcl
set out $::env(LANE_DIR)
define_corners slow fast
read_corner SS slow
read_corner FF fast
read_db $out/9_groute.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/reports/route_drc.rpt -verbose 1
write_db $out/10_route.odb

# extraction drops the router's patches, so it follows the write
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/lane/report.tcl
report_stage route
