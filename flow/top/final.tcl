source flow/top/settings.tcl
source flow/top/corners.tcl
set out $::env(TOP_DIR)
read_db $out/10_route.odb
source $platform/setRC.tcl
source flow/top/report.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

# no signal wire of the top over a lane; the lanes keep M1 to M6, and only the supply straps cross
# them on M7. A wire may enter a lane by its pins' depth at the pin edge, so each lane counts from
# a micrometre inside its outline.
set inside [ord::microns_to_dbu 1.0]
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "rast_lane"} {
        set box [$inst getBBox]
        lappend lanes [list [expr {[$box xMin] + $inside}] [expr {[$box yMin] + $inside}] [expr {[$box xMax] - $inside}] [expr {[$box yMax] - $inside}]]
    }
}
set crossings {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
    }
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        foreach lane $lanes {
            lassign $lane left bottom right top
            if {[$shape xMax] > $left && [$shape xMin] < $right && [$shape yMax] > $bottom && [$shape yMin] < $top} {
                lappend crossings [$net getName]
                break
            }
        }
    }
}
set crossings [lsort -unique $crossings]
if {[llength $crossings]} {
    error "[llength $crossings] nets cross a lane, first [lrange $crossings 0 9]"
}

write_db $out/11_final.odb
write_def $out/final.def

# netlist; taps and fillers have no timing model and carry no logic
set masters [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]]
set physical_only [lmap master $masters { expr {[llength [get_lib_cells -quiet $master]] ? [continue] : $master} }]
write_verilog -remove_cells $physical_only $out/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef $out/final.spef
report_stage final
set summary [open $out/reports/final_timing.txt a]
puts $summary "lane_crossings [llength $crossings]"
close $summary
