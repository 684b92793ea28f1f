source flow/common/libraries.tcl
set out $::env(LANE_DIR)
read_db $out/7_place.odb

# taps and end caps have no timing model and carry no logic; they stay out of the netlist
set masters [lsort -unique [lmap inst [[ord::get_db_block] getInsts] { [$inst getMaster] getName }]]
set physical_only [lmap master $masters { expr {[llength [get_lib_cells -quiet $master]] ? [continue] : $master} }]
write_verilog -remove_cells $physical_only $out/7_place.v
