source flow/top/settings.tcl
source flow/top/libraries.tcl
set out $::env(TOP_DIR)
read_db $out/5_stitch.odb
repair_to_limits
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
source flow/top/layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

# placement with the chains in
global_placement -incremental -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1

# ports, scan enable and other high fan-out nets
estimate_parasitics -placement
buffer_ports
repair_design
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement

# the band is wide and sparse, so placed paths carry long wires that sizing can still mend
estimate_parasitics -placement
repair_timing -setup
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# placed timing
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $out/reports/place_setup_paths.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/reports/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_limits.txt
set summary [open $out/reports/place_timing.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
close $summary
report_design_area

write_db $out/6_place.odb
write_def $out/placed.def

# congestion estimate
# the clock nets wait for their trees, so the router leaves the largest nets out
global_route -allow_congestion -skip_large_fanout_nets 1000 -verbose -congestion_report_file $out/reports/congestion.rpt
