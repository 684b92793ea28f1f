source flow/lane/settings.tcl
source flow/common/libraries.tcl
set out $::env(LANE_DIR)
read_db $out/6_stitch.odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# step unit padding
set step_logic [lmap inst [[ord::get_db_block] getInsts] { expr {[string match u_step.* [$inst getName]] && ![$inst isFixed] ? [$inst getName] : [continue]} }]
set_placement_padding -instances [get_cells $step_logic] -left $step_padding -right $step_padding

# placement with the chains in
global_placement -incremental -timing_driven -density $place_density

# ports, scan enable and other high fan-out nets
estimate_parasitics -placement
buffer_ports
repair_design

# setup margin
# 30 ps in hand at placement covers half the skew that the lane's clock tree may take; threshold
# swaps are left out, since they took the SLVT share past its 32% limit
repair_timing -setup -setup_margin 30 -skip_vt_swap
global_connect

detailed_placement
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/reports/place_hold_paths.txt
set summary [open $out/reports/place_timing.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $summary

write_db $out/7_place.odb
write_def $out/7_place.def

# routing estimate; the database keeps the placement alone, and the router writes its report only
# where gcells overflow
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $out/reports/place_congestion.rpt
global_route -allow_congestion -congestion_report_file $out/reports/place_congestion.rpt
set overflow 0
if {[file exists $out/reports/place_congestion.rpt]} {
    set report [open $out/reports/place_congestion.rpt]
    set overflow [regexp -all -line {^violation type} [read $report]]
    close $report
}
set summary [open $out/reports/place_timing.txt a]
puts $summary "overflow_gcells $overflow"
close $summary
