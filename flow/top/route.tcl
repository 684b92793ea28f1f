source flow/top/settings.tcl
source flow/top/corners.tcl
set out $::env(TOP_DIR)
read_db $out/9_groute.odb
source $platform/setRC.tcl
source flow/top/report.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/reports/route_drc.rpt -verbose 1

# the kit has no diode cell, so a net that breaks a rule gets metal bridges and is routed again
set violations [check_antennas -report_file $out/reports/antenna_routed.txt]
if {$violations} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/reports/route_drc.rpt -verbose 1
    check_antennas -report_file $out/reports/antenna.txt
}
write_db $out/10_route.odb

# extraction drops the router's patches, so it follows the write
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage route
set summary [open $out/reports/route_timing.txt a]
puts $summary "antenna_violations_routed $violations"
close $summary
