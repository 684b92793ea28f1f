source flow/lane/settings.tcl
source flow/lane/corners.tcl
set out $::env(LANE_DIR)
define_corners slow fast
read_corner SS slow
read_corner FF fast
read_db $out/7_place.odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# the platform prices clock wires at 51 ohm/um; the tree runs on M4 to M6, and M5 has 19
set_wire_rc -clock -layer M5

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root -max_skew $clock_skew
report_cts -out_file $out/reports/cts.txt

# port budgets count from the mean arrival of the tree just built
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin -skip_vt_swap
repair_timing -hold -hold_margin $hold_margin
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/lane/report.tcl
report_stage cts

write_db $out/8_cts.odb
