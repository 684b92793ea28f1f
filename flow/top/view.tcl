source flow/top/settings.tcl
source flow/lane/corners.tcl
set out $::env(TOP_DIR)
set corner [string tolower $::env(VIEW_CORNER)]

# one corner to a session, so that the fast view keeps the fast clock-to-output
read_corner [string toupper $corner]
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty [string map [list _ss.lib _$corner.lib] $::env(LANE_LIB)]
read_db $out/11_final.odb

# the view's constraints leave out the driving cells, which would add the slow buffer's delay to every arc
set source [open $::env(TOP_SDC)]
set lines [lmap line [split [read $source] \n] { expr {[string match set_driving_cell* $line] ? [continue] : $line} }]
close $source
file mkdir $out/views
set view_sdc $out/views/rast_top_$corner.sdc
set copy [open $view_sdc w]
puts -nonewline $copy [join $lines \n]
close $copy

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_spef $out/final.spef

set name rast_top_$corner
write_timing_model -library_name $name -cell_name rast_top $out/$name.lib
