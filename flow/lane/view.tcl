source flow/lane/settings.tcl
source flow/lane/corners.tcl
set out $::env(LANE_DIR)
set corner $::env(VIEW_CORNER)
read_corner $corner
read_db $out/final.odb

# the view's constraints leave out the driving cells, which would add the slow buffer's delay to every arc
set source [open $::env(LANE_SDC)]
set lines [lmap line [split [read $source] \n] { expr {[string match set_driving_cell* $line] ? [continue] : $line} }]
close $source
file mkdir $out/views
set view_sdc $out/views/rast_lane_[string tolower $corner].sdc
set copy [open $view_sdc w]
puts -nonewline $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
read_spef $out/rast_lane.spef

set name rast_lane_[string tolower $corner]
write_timing_model -library_name $name -cell_name rast_lane $out/$name.lib
