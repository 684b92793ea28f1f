source flow/top/settings.tcl
source flow/top/libraries.tcl
source flow/top/queries.tcl
set out $::env(TOP_DIR)
read_db $out/6_place.odb
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
lassign [band $block] band_left band_bottom band_right band_top
set faults {}

proc microns {value} {
    ord::dbu_to_microns $value
}

# ports on their edges, inside the band
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$term getName]
    set box [[lindex [$term getBPins] 0] getBBox]
    set edge [expr {[string match pix_* $name] ? "east" : "west"}]
    set x [microns [expr {$edge eq "east" ? [$box xMax] : [$box xMin]}]]
    set y [microns [$box yCenter]]
    if {($edge eq "west" && $x > 0.001) || ($edge eq "east" && $x < $die_width - 0.001)} {
        lappend faults "$name is not on the $edge edge"
    }
    if {$y < $band_bottom || $y > $band_top} {
        lappend faults "$name lies beside a lane, outside the band"
    }
}

# macros: lanes R0 north and MX south with channels of at most 10 um, memories R0 or MY in the band
set columns {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    if {$master eq "rast_lane"} {
        set north [expr {[microns [$box yMin]] >= $band_top}]
        if {$north && [$inst getOrient] ne "R0" || !$north && [$inst getOrient] ne "MX"} {
            lappend faults "[$inst getName] stands [$inst getOrient] in the [expr {$north ? "north" : "south"}] row"
        }
        dict lappend columns [expr {$north ? "north" : "south"}] [list [microns [$box xMin]] [microns [$box xMax]]]
    } elseif {[[$inst getMaster] isBlock]} {
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "[$inst getName] stands [$inst getOrient], off its pin tracks"
        }
        if {[microns [$box yMin]] < $band_bottom || [microns [$box yMax]] > $band_top} {
            lappend faults "[$inst getName] leaves the band"
        }
    } elseif {[$inst isPlaced]} {
        set y [microns [[$inst getBBox] yMin]]
        if {$y < $band_bottom || $y > $band_top} {
            lappend faults "[$inst getName] is placed outside the band"
        }
    }
}
dict for {row spans} $columns {
    set spans [lsort -real -index 0 $spans]
    if {[llength $spans] != 8} {
        lappend faults "the $row row holds [llength $spans] lanes"
    }
    for {set i 1} {$i < [llength $spans]} {incr i} {
        set channel [expr {[lindex $spans $i 0] - [lindex $spans $i-1 1]}]
        if {$channel > 10.0} {
            lappend faults [format "channel %d of the %s row is %.3f um" $i $row $channel]
        }
    }
}

# port registers
# every port of the three links is registered within 100 um of its pin, with nothing but buffers
# between; pix_ready alone drives the output register's load enable
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![registered_port $name]} {
        continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set found [port_registers $term]
    if {![llength $found]} {
        lappend faults "$name reaches no register"
    }
    foreach entry $found {
        lassign $entry kind inst
        if {$kind ne "register"} {
            lappend faults "$name meets [$inst getName] ([[$inst getMaster] getName]) ahead of its register"
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {[microns [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]]}]
        if {$distance > 100.0} {
            lappend faults [format "%s is registered %.1f um from its pin, in %s" $name $distance [$inst getName]]
        }
    }
}

# routing layers
# the flow's signal layers and the port pins end at the top layer that the limits give
set limits [open signoff/rast_top.limits.toml]
if {![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} [read $limits] -> top_layer]} {
    error "signoff/rast_top.limits.toml gives no top routing layer"
}
close $limits
if {[lindex [split $signal_layers -] end] ne $top_layer || [lindex [split $clock_layers -] end] ne $top_layer} {
    lappend faults "the flow routes up to $signal_layers and $clock_layers, not $top_layer"
}
set highest [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    foreach box [[lindex [$term getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $highest} {
            lappend faults "[$term getName] has a pin on [[$box getTechLayer] getName]"
        }
    }
}

set report [open $out/reports/floorplan_check.txt w]
if {[llength $faults]} {
    puts $report [join $faults \n]
    close $report
    puts [join [lrange $faults 0 40] \n]
    error "[llength $faults] faults against the floorplan, listed in $out/reports/floorplan_check.txt"
}
puts $report "no faults: pins, lanes, memories, band, port registers and layers as planned"
close $report
