source flow/lane/settings.tcl
source flow/common/libraries.tcl
set out $::env(LANE_DIR)
read_db $out/4_slices.odb
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl
set_dont_use $dont_use

# the step unit's logic sits in the densest slices, around its recirculation mux
set step_logic [lmap inst [[ord::get_db_block] getInsts] { expr {[string match u_step.* [$inst getName]] && ![$inst isFixed] ? [$inst getName] : [continue]} }]
set_placement_padding -instances [get_cells $step_logic] -left $step_padding -right $step_padding

# a first placement, for the scan chains to be stitched by location
global_placement -density $place_density

write_db $out/5_global.odb
