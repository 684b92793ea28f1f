source flow/lane/settings.tcl
source flow/lane/corners.tcl
set out $::env(LANE_DIR)
define_corners slow fast
read_corner SS slow
read_corner FF fast
read_db $out/10_route.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

# the kit has no diode cell, so nets that break a rule get metal bridges, and are routed again
set violations [check_antennas -report_file $out/reports/antenna_routed.txt]
if {$violations} {
    repair_antennas -jumper_only
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/reports/antenna_drc.rpt -verbose 1
    check_antennas -report_file $out/reports/antenna.txt
}

write_db $out/11_antenna.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
source flow/lane/report.tcl
report_stage antenna
set summary [open $out/reports/antenna_timing.txt a]
puts $summary "antenna_violations_routed $violations"
close $summary
