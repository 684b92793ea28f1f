set band_center [expr {($band_bottom + $band_top) / 2}]

# lays pins evenly from the first y to the last, in the order given
proc spread {x names first last layer} {
    set step [expr {[llength $names] > 1 ? ($last - $first) / ([llength $names] - 1) : 0}]
    set y $first
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
}

proc bus {name high low} {
    set bits {}
    for {set i $high} {$i >= $low} {incr i -1} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# west edge, north to south
# ring_in lies nearest lane 0 and ring_out nearest lane 15, which close the ring at the north-west
# and south-west corners; the clocks enter at the middle of the edge, on M6, where their trunks
# start east along the band
place_pin -pin_name clk -layer M6 -location [list 0 $band_center] -force_to_die_boundary
place_pin -pin_name ring_clk -layer M6 -location [list 0 [expr {$band_center - 1.0}]] -force_to_die_boundary
place_pin -pin_name rst_n -layer M4 -location [list 0 [expr {$band_center + 1.0}]] -force_to_die_boundary
place_pin -pin_name ring_rst_n -layer M4 -location [list 0 [expr {$band_center - 2.0}]] -force_to_die_boundary

set north [concat ring_in_valid [bus ring_in_data 31 0] seg_valid seg_ready [bus seg_data 127 64]]
spread 0 $north [expr {$band_top - 1.0}] [expr {$band_center + 2.0}] M4
set south [concat [bus seg_data 63 0] test_mode scan_en [bus scan_in 5 0] [bus scan_out 5 0] ring_out_valid [bus ring_out_data 31 0]]
spread 0 $south [expr {$band_center - 3.0}] [expr {$band_bottom + 1.0}] M4

# east edge, north to south
# the pixel link keeps to the middle 60 um of the edge, so that its output register, in a strip
# along the edge, lies within 100 um of every pin; pix_ready enters at the middle, since it fans
# out to the load enable of the whole register
place_pin -pin_name pix_ready -layer M4 -location [list $die_width $band_center] -force_to_die_boundary
place_pin -pin_name pix_valid -layer M4 -location [list $die_width [expr {$band_center + 0.5}]] -force_to_die_boundary
place_pin -pin_name pix_last -layer M4 -location [list $die_width [expr {$band_center - 0.5}]] -force_to_die_boundary
spread $die_width [bus pix_data 127 64] [expr {$band_center + 30.0}] [expr {$band_center + 1.0}] M4
spread $die_width [bus pix_data 63 0] [expr {$band_center - 1.0}] [expr {$band_center - 30.0}] M4

foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place"
    }
}
write_db $out/2_3_pins.odb
