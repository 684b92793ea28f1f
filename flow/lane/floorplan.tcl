source flow/lane/settings.tcl
source flow/common/libraries.tcl
set out $::env(LANE_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_verilog $out/1_synth.v
link_design rast_lane
read_sdc $::env(LANE_SDC)
source $platform/setRC.tcl

# every endpoint clocked and constrained
with_output_to_variable setup_issues { check_setup -verbose }
if {[string trim $setup_issues] ne ""} {
    puts $setup_issues
    error "the constraints leave points unclocked or unconstrained"
}

# outline
# the core holds the synthesized cells at the target utilization; of the die sizes on the grid
# near the aspect ratio, the one closest to that utilization is taken
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {$outline eq ""} {
    set estimate [expr {sqrt($cell_area / $utilization / $aspect) + 2 * $core_margin}]
    set best 1.0
    for {set rows [expr {int($estimate / $height_grid) - 4}]} {$rows <= int($estimate / $height_grid) + 4} {incr rows} {
        set height [expr {$rows * $height_grid}]
        set columns [expr {round($aspect * $height / $width_grid)}]
        foreach width [list [expr {($columns - 1) * $width_grid}] [expr {$columns * $width_grid}] [expr {($columns + 1) * $width_grid}]] {
            if {abs($width / $height - $aspect) > 0.01 * $aspect} continue
            set fill [expr {$cell_area / (($width - 2 * $core_margin) * ($height - 2 * $core_margin))}]
            if {abs($fill - $utilization) < $best} {
                set best [expr {abs($fill - $utilization)}]
                set outline [list [format %.3f $width] [format %.3f $height]]
            }
        }
    }
}
lassign $outline die_width die_height
set core_fill [expr {$cell_area / (($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin))}]
puts [format "outline %.3f x %.3f um, cells %.1f um2, utilization %.2f%%" $die_width $die_height $cell_area [expr {100 * $core_fill}]]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# pin edge keep-out
# a blockage over the rows along the pin edge, cut round the taps and end caps, which may not
# stand under one
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set keepout_top [expr {[$core yMin] + $pin_keepout_rows * $row_height}]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $keepout_top} continue
    set left [$box xMin]
    set fixed [lmap inst [$block getInsts] { expr {[[$inst getBBox] yMin] == [$box yMin] && [$inst isFixed] ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] : [continue]} }]
    foreach span [concat [lsort -integer -index 0 $fixed] [list [list [$box xMax] [$box xMax]]]] {
        if {[lindex $span 0] > $left} {
            odb::dbBlockage_create $block $left [$box yMin] [lindex $span 0] [$box yMax]
        }
        set left [lindex $span 1]
    }
}

source flow/lane/pins.tcl
source flow/lane/pdn.tcl

set floorplan [open $out/reports/floorplan.txt w]
puts $floorplan [format "die_width_um %.3f" $die_width]
puts $floorplan [format "die_height_um %.3f" $die_height]
puts $floorplan [format "synth_cell_area_um2 %.3f" $cell_area]
puts $floorplan [format "synth_utilization_pct %.2f" [expr {100 * $core_fill}]]
close $floorplan

write_db $out/2_floorplan.odb
