source flow/top/settings.tcl
source flow/top/libraries.tcl
set out $::env(TOP_DIR)
read_db $out/3_scan.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
source flow/top/layers.tcl
source flow/top/queries.tcl

# port registers
# the registers of the three links and the first stages of the reset synchronizers stand in a
# strip along their edge, one for the pins north of the band's middle and one for those south
# of it, so that each lies within 100 um of its pin
set block [ord::get_db_block]
lassign [band $block] band_left band_bottom band_right band_top
set band_middle [expr {($band_bottom + $band_top) / 2}]
set strip 40.0
set margin 8.0

set strips {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![registered_port $name] && $name ni {rst_n ring_rst_n}} {
        continue
    }
    set y [ord::dbu_to_microns [[[lindex [$term getBPins] 0] getBBox] yCenter]]
    set key [list [expr {[string match pix_* $name] ? "east" : "west"}] [expr {$y >= $band_middle ? "north" : "south"}]]
    dict lappend strips $key [list $term $y]
}
dict for {key ports} $strips {
    lassign $key edge half
    set ys [lmap port $ports { lindex $port 1 }]
    # the two strips of an edge meet at the band's middle and never overlap, since a site under
    # two regions belongs to one of them and the other's cells there count as misplaced
    set floor [expr {$half eq "north" ? $band_middle : $band_bottom}]
    set ceiling [expr {$half eq "north" ? $band_top : $band_middle}]
    set low [expr {max($floor, [tcl::mathfunc::min {*}$ys] - $margin)}]
    set high [expr {min($ceiling, [tcl::mathfunc::max {*}$ys] + $margin)}]
    set left [expr {$edge eq "west" ? $band_left : $band_right - $strip}]
    set region [odb::dbRegion_create $block ${edge}_${half}_ports]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $low] \
        [ord::microns_to_dbu [expr {$left + $strip}]] [ord::microns_to_dbu $high]
    set group [odb::dbGroup_create $region ${edge}_${half}_ports]
    foreach port $ports {
        foreach entry [port_registers [lindex $port 0]] {
            if {[lindex $entry 0] eq "register" && [[lindex $entry 1] getGroup] eq "NULL"} {
                $group addInst [lindex $entry 1]
            }
        }
    }
}

# a first placement, for the scan chains to be stitched by location
global_placement -density $place_density -pad_left 1 -pad_right 1

write_db $out/4_global.odb
