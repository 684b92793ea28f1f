source flow/lane/settings.tcl
source flow/lane/corners.tcl
set out $::env(LANE_DIR)
define_corners slow fast
read_corner SS slow
read_corner FF fast
read_db $out/12_fill.odb
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

write_db $out/final.odb
write_def $out/final.def

# netlist for the top; taps and fillers have no timing model and carry no logic
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
set physical_only [lmap master $masters { expr {[llength [get_lib_cells -quiet $master]] ? [continue] : $master} }]
write_verilog -remove_cells $physical_only $out/rast_lane.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/rast_lane.spef
read_spef $out/rast_lane.spef
source flow/lane/report.tcl
report_stage final
