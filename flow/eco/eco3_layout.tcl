# the level's settings, corners and constraints
set level $::env(ECO_LEVEL)
if {$level eq "lane"} {
    source flow/lane/settings.tcl
    source flow/lane/corners.tcl
    set out $::env(LANE_DIR)
    define_corners slow fast
    read_corner SS slow
    read_corner FF fast
    read_db $::env(ECO_START_DB)
    set ::clock_tree_built 1
    read_sdc $::env(LANE_SDC)
    source $platform/setRC.tcl
    source flow/lane/report.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set setup_margin $groute_setup_margin
} elseif {$level eq "top"} {
    source flow/top/settings.tcl
    source flow/top/corners.tcl
    set out $::env(TOP_DIR)
    read_db $::env(ECO_START_DB)
    source $platform/setRC.tcl
    source flow/top/report.tcl
    set ::clock_tree_built 1
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    source flow/top/layers.tcl
} else {
    error "ECO_LEVEL is $level, not lane or top"
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set block [ord::get_db_block]
set db [ord::get_db]

# the start is a final database, whose fill the level's fill stage places again around the new cells
remove_fillers

# the start keeps the dont-touch marks of the ECO before, and this one sets its own below
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# released state
# every released cell is held where it stands, and its wires stay unless a pin of its net changes
set released_status {}
set released_places {}
foreach inst [$block getInsts] {
    dict set released_status [$inst getName] [$inst getPlacementStatus]
    dict set released_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set released_nets {}
foreach net [$block getNets] {
    dict set released_nets [$net getName] 1
}
global_route -start_incremental

# edits
proc eco_create {master name} {
    global block db eco_cells
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no master $master"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "an instance $name is already in the design"
    }
    set inst [odb::dbInst_create $block $cell $name]
    lappend eco_cells $inst
    return $inst
}

# the net on a released register's or block's pin; a pin that served nothing gets a net of its own
proc eco_leaf_net {name pin} {
    global block eco_prefix eco_nets eco_leaf_count
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "the released design has no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${eco_prefix}_leaf_net_[incr eco_leaf_count]]
        $iterm connect $net
        lappend eco_nets $net
    }
    return $net
}

# an input port's logic hangs behind the buffer at its pin, so a new load goes there too
proc eco_port_net {name} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "the released design has no net on port $name"
    }
    set net [$term getNet]
    set loads [$net getITerms]
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
        set net [[[$first getInst] findITerm Y] getNet]
    }
    return $net
}

# a new register's clock pin is placed later, on the leaf net of its nearest released register of
# the same clock
set eco_clock_pins {}
proc eco_clock {inst clock siblings} {
    global eco_clock_pins
    lappend eco_clock_pins [list $inst $clock $siblings]
}

# a changed register takes its new cone, and what only fed the old one is removed
proc eco_reconnect {name pin net} {
    global block eco_targets eco_swept
    set inst [$block findInst $name]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    lappend eco_targets $inst
    set nets [list [$old getName]]
    while {[llength $nets]} {
        set net [$block findNet [lindex $nets 0]]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads 0
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
            continue
        }
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        lappend eco_swept [$driver getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
}

set eco_leaf_count 0
source $::env(ECO_EDITS)
set new_cells [llength $eco_cells]
puts "eco: [llength $eco_cells] cells created, [llength $eco_targets] registers reconnected, [llength $eco_swept] cells removed"

# nets whose pins changed lose their wires, and are routed again
set rerouted {}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}
foreach inst $eco_targets {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set rerouted [$net getName] $net
        }
    }
}

# first places
# each new cell goes to the mean of the cells that it connects to, clock and supply aside, several
# rounds over, so that a chain of new gates spreads between its ends
proc eco_neighbour_centre {inst} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced] && [$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$other getAvgXY] found x y
            if {!$found} {
                set box [$neighbour getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend xs $x
            lappend ys $y
        }
        foreach bterm [$net getBTerms] {
            lassign [$bterm getFirstPinLocation] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {![llength $xs]} {
        error "[$inst getName] has no placed neighbour"
    }
    list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

set core [$block getCoreArea]
foreach inst $eco_cells {
    $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $eco_cells {
        lassign [eco_neighbour_centre $inst] x y
        $inst setLocation $x $y
    }
}

# clock pins of new registers
foreach entry $eco_clock_pins {
    lassign $entry inst clock siblings
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach name $siblings {
        set sibling [$block findInst $name]
        if {$sibling eq "NULL"} {
            continue
        }
        lassign [$sibling getLocation] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $sibling
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no released register of $clock for [$inst getName]"
    }
    set net [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $net
    dict set rerouted [$net getName] $net
    puts "eco: [$inst getName] clocked by [$net getName], beside [$best getName] ([format %.1f [expr {$best_distance / 1000.0}]] um)"
}

# legal places for the new cells alone
proc eco_legalize {} {
    global block released_status
    dict for {name status} $released_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && $status eq "PLACED"} {
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    dict for {name status} $released_status {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus $status
        }
    }
}
eco_legalize

# repairs may size, buffer and remove only what the ECO brought in, and buffer the released nets
# that the edits touched
foreach inst [$block getInsts] {
    if {[dict exists $released_status [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {![dict exists $rerouted [$net getName]] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
    }
}
puts "eco: [dict size $rerouted] released nets touched"

# the new nets keep below M6, so that the released wires on M6 and M7 and their vias stay as they
# are; a touched released net keeps its wires, and the router adds what its new pins need
set eco_layers M2-M5
proc eco_keep_layers {} {
    global block released_nets eco_layers
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![dict exists $released_nets [$net getName]]} {
            lappend names [$net getName]
        }
    }
    keep_net_layers $eco_layers [get_nets $names]
    puts "eco: [llength $names] new nets kept to $eco_layers"
}
eco_keep_layers

# repair of the new logic: slew and load on the placed wires, then setup at the slow corner and hold
# at both on the global routes
estimate_parasitics -placement
repair_design
global_connect
eco_legalize
eco_keep_layers
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

global_route -start_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_connect
eco_legalize
check_placement -verbose
eco_keep_layers
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt

# detailed route of what lost its wires
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/reports/eco_route_drc.rpt -verbose 1
set violations [check_antennas -report_file $out/reports/eco_antenna.txt]
if {$violations} {
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $out/reports/eco_route_drc.rpt -verbose 1
    check_antennas -report_file $out/reports/eco_antenna_repaired.txt
}

# what changed
set added 0
set resized 0
set moved 0
set present {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $released_places $name]} {
        incr added
        continue
    }
    lassign [dict get $released_places $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
        incr moved
    }
}
set removed 0
foreach name [dict keys $released_places] {
    if {![dict exists $present $name]} {
        incr removed
    }
}
set summary [open $out/reports/eco_changes.txt w]
puts $summary "cells_created_from_cones $new_cells"
puts $summary "cells_swept [llength $eco_swept]"
puts $summary "cells_added $added"
puts $summary "cells_removed $removed"
puts $summary "cells_resized $resized"
puts $summary "cells_moved $moved"
puts $summary "nets_rerouted [dict size $rerouted]"
puts $summary "antenna_violations_routed $violations"
puts $summary "removed [lsort $eco_swept]"
puts $summary "new_registers [lsort [lmap entry $eco_clock_pins { [lindex $entry 0] getName }]]"
close $summary
write_db $out/$::env(ECO_OUT_DB)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco
