# memories
# each has its pins on its west edge: R0 faces them west and MY east, and both keep the M4 pins
# on their tracks
set segment_list {}
set color_buffer {}
set accumulator {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeregfile_128x64"} {
        lappend accumulator $inst
    } elseif {$master eq "fakeram_256x128" && [string match *color* [$inst getName]]} {
        lappend color_buffer $inst
    } elseif {$master eq "fakeram_256x128"} {
        lappend segment_list $inst
    }
}
if {[llength $segment_list] != 4 || [llength $color_buffer] != 2 || [llength $accumulator] != 2} {
    error "expected 4 segment-list, 2 color-buffer and 2 accumulator macros"
}
proc by_name {insts} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts
}
set segment_list [by_name $segment_list]
set color_buffer [by_name $color_buffer]
set accumulator [by_name $accumulator]

set halo 4.0
set middle [expr {$die_width / 2}]
set band_middle [expr {($band_bottom + $band_top) / 2}]
set sram_width [ord::dbu_to_microns [[[lindex $segment_list 0] getMaster] getWidth]]
set sram_bottom [expr {$band_middle - $sram_height / 2}]

# a pair faces its pins across one channel, which holds the pair's address, write data and read
# select; 14 um of rows between the halos still take taps
set pair_channel [expr {14.0 + 2 * $halo + 2.0}]
proc place_pair {west east center} {
    global sram_width sram_bottom pair_channel
    set left [expr {$center - $sram_width - $pair_channel / 2}]
    place_macro -macro_name [$west getName] -location [list $left $sram_bottom] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$left + $sram_width + $pair_channel}] $sram_bottom] -orientation R0
    $west setPlacementStatus FIRM
    $east setPlacementStatus FIRM
}

# segment list: the two banks stand apart between the segment input at the west edge and the
# dispatcher at the middle, which reads one record a cycle; together they draw 24 mW, and apart
# they share that load among more of the grid
place_pair [lindex $segment_list 0] [lindex $segment_list 1] [expr {$middle - 300}]
place_pair [lindex $segment_list 2] [lindex $segment_list 3] [expr {$middle - 130}]

# accumulators: stacked just east of the collector at the middle, pins west, so the
# read-maximum-write loop closes within a few micrometres of both macros
set regfile_height [ord::dbu_to_microns [[[lindex $accumulator 0] getMaster] getHeight]]
set regfile_left [expr {$middle + 40}]
place_macro -macro_name [[lindex $accumulator 0] getName] -location [list $regfile_left [expr {$band_middle + $lane_gap}]] -orientation R0
place_macro -macro_name [[lindex $accumulator 1] getName] -location [list $regfile_left [expr {$band_middle - $lane_gap - $regfile_height}]] -orientation R0
foreach inst $accumulator {
    $inst setPlacementStatus FIRM
}

# color buffer: east of the compositor, with room between it and the east edge for the skid
# buffer and the output register, which stand within 100 um of the pixel pins
place_pair [lindex $color_buffer 0] [lindex $color_buffer 1] [expr {$die_width - 110}]

# lanes
# the register ring runs from the west edge along the north row to lane 7 and back along the south
# row to lane 15, so each hop joins neighbours and both ring ports stay on the west edge; every
# column then holds one lane pair, four pairs in each half of the broadcast, and each scan chain
# of four lanes stays in one row
set lanes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "rast_lane"} {
        continue
    }
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} {
        error "no lane index in [$inst getName]"
    }
    dict set lanes [scan $index %d] $inst
}
if {[lsort -integer [dict keys $lanes]] ne {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}} {
    error "expected lanes 0 to 15, found [lsort -integer [dict keys $lanes]]"
}

dict for {index inst} $lanes {
    set column [expr {$index < 8 ? $index : 15 - $index}]
    set x [expr {$side_margin + $column * $lane_pitch}]
    if {$index < 8} {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$band_top + $lane_gap}]] -orientation R0
    } else {
        place_macro -macro_name [$inst getName] -location [list $x [expr {$band_bottom - $lane_gap - $lane_height}]] -orientation MX
    }
    $inst setPlacementStatus FIRM
}

# taps
# rows stop 4 um short of the memories' pin edges, and the lane gap short of their ends and of the
# lanes' pin edges
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $lane_gap

set placed [open $out/reports/macros.txt w]
foreach inst [concat [dict values $lanes] $segment_list $accumulator $color_buffer] {
    set box [$inst getBBox]
    puts $placed [format "%-48s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $placed
write_db $out/2_2_macros.odb
