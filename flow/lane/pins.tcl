# every pin lies on the south edge, which faces the band; north lanes stand in R0 and south lanes in
# MX, so the order below reads west to east in both rows

proc port_names {patterns} {
    lsort -dictionary [lmap port [get_ports $patterns] { get_full_name $port }]
}

# spreads ports evenly over the pin layer's tracks between two fractions of the die width
proc place_group {ports from to} {
    global block dbu pin_layer pin_size
    set layer [[ord::get_db_tech] findLayer $pin_layer]
    set die_width [[$block getDieArea] dx]
    set low [expr {$from * $die_width}]
    set high [expr {$to * $die_width}]
    set tracks [lmap x [[$block findTrackGrid $layer] getGridX] { expr {$x >= $low && $x <= $high ? $x : [continue]} }]
    set count [llength $ports]
    if {$count > [llength $tracks]} {
        error "[llength $tracks] tracks between $from and $to of the width cannot take $count pins"
    }
    set y [expr {[lindex $pin_size 1] / 2.0}]
    set step [expr {double([llength $tracks]) / $count}]
    for {set i 0} {$i < $count} {incr i} {
        set x [lindex $tracks [expr {int(($i + 0.5) * $step)}]]
        place_pin -pin_name [lindex $ports $i] -layer $pin_layer -location [list [expr {double($x) / $dbu}] $y] -pin_size $pin_size
    }
}

# requests on the west half, the order of the record
place_group [concat eval_valid eval_quad [port_names eval_data*]] 0.010 0.470

# straps, reset, test controls and the first core chain
place_group [concat [port_names {lane_x* lane_y*}] rst_n test_mode scan_en {scan_in[0]} {scan_out[0]}] 0.474 0.496

# clocks near the middle, each with free tracks beside it
place_group clk 0.499 0.501
place_group [list {scan_in[1]} {scan_out[1]} ring_rst_n] 0.504 0.518
place_group ring_clk 0.521 0.523

# ring hop, each input beside the output that it passes to, then the ring chain
set ring_ports [list ring_in_valid ring_out_valid]
foreach bit [lsort -integer [lmap port [port_names ring_in_data*] { scan $port {ring_in_data[%d]} }]] {
    lappend ring_ports "ring_in_data\[$bit\]" "ring_out_data\[$bit\]"
}
place_group [concat $ring_ports {scan_in[2]} {scan_out[2]}] 0.530 0.760

# coverage at the east end
place_group [concat cov_valid [port_names {cov[*]}]] 0.880 0.990

set unplaced [lmap bterm [$block getBTerms] { expr {[llength [$bterm getBPins]] ? [continue] : [$bterm getName]} }]
if {[llength $unplaced]} {
    error "ports without a pin: $unplaced"
}
