source flow/top/settings.tcl
source flow/top/corners.tcl
set out $::env(TOP_DIR)
read_db $out/6_place.odb
read_sdc $::env(TOP_SDC)
source $platform/setRC.tcl
source flow/top/layers.tcl
source flow/top/queries.tcl
source flow/top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

set db [ord::get_db]
set block [ord::get_db_block]
lassign [band $block] band_left band_bottom band_right band_top
set band_middle [expr {($band_bottom + $band_top) / 2}]

# memories and their halos, which no clock buffer may stand on
set halo 4.0
set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "rast_lane"} {
        set box [$inst getBBox]
        lappend memories [list [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]]
    }
}

# a clock buffer at x on the trunk's line, moved off any memory to its nearer side
proc add_buffer {name master x offset input} {
    global db block memories band_middle
    foreach span $memories {
        lassign $span left right
        if {$x > $left && $x < $right} {
            set x [expr {$x - $left < $right - $x ? $left - 1.0 : $right + 0.5}]
        }
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_buffer]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu [expr {$band_middle + $offset}]]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    return $net
}

# lane clock pins by column, north and south
set lanes [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq "rast_lane" ? $inst : [continue]} }]
proc pin_x {iterm} {
    set box [$iterm getBBox]
    ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}
proc inst_xy {inst} {
    lmap value [$inst getLocation] { ord::dbu_to_microns $value }
}
proc nearest_column {xs x} {
    lindex [lsort -real -index 1 [lmap column $xs { list $column [expr {abs($column - $x)}] }]] 0 0
}

# a clock gate whose registers lie nearest to several columns is copied, one copy for each column;
# the original keeps the largest group, and each gate moves to the middle of its registers.
# Returns {column gate ...}.
proc split_gate {gate xs} {
    global db block
    set groups {}
    set gated_net [[$gate findITerm GCLK] getNet]
    foreach iterm [$gated_net getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend groups [nearest_column $xs [lindex [inst_xy [$iterm getInst]] 0]] $iterm
        }
    }
    set order [lsort -integer -decreasing -stride 2 -index 1 [concat {*}[dict map {column loads} $groups { llength $loads }]]]
    set found {}
    foreach {column count} $order {
        set loads [dict get $groups $column]
        if {![llength $found]} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_column[lsearch $xs $column]"]
            foreach pin {ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block "[$gated_net getName]_column[lsearch $xs $column]"]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $loads {
                $iterm disconnect
                $iterm connect $net
            }
        }
        set x [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [inst_xy [$iterm getInst]] 0 }]] / [llength $loads]}]
        set y [expr {[tcl::mathop::+ {*}[lmap iterm $loads { lindex [inst_xy [$iterm getInst]] 1 }]] / [llength $loads]}]
        $copy setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
        $copy setPlacementStatus PLACED
        lappend found $column $copy
    }
    return $found
}

# each trunk runs from its port along the band to the middle of the lane columns, in steps of at
# most trunk_step, then splits in halves down to the columns. At a split one buffer drives each
# half, so every lane pin lies behind the same number of buffers and the same length of wire. At a
# column one buffer drives the north and south lane pins and another the band's registers nearest
# that column, which the tree builder takes from there.
set trunk_nets {}
set tap_nets {}
set taps {}
set delay_nets {}
set gated {}
set memory_pins {}
set joined_memories {}
set free_registers {}
foreach {clock trunk_cell} $trunk_buffers {
    set offset [dict get $trunk_offsets $clock]
    set port [$block findBTerm $clock]
    set source [$port getNet]

    set columns {}
    foreach inst $lanes {
        set iterm [$inst findITerm $clock]
        dict lappend columns [format %.3f [pin_x $iterm]] $iterm
    }
    set xs [lsort -real [dict keys $columns]]
    set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]

    # sinks other than the lanes: memories wait for the register tree, registers go to the nearest
    # column, and so does each clock gate, copied for every column whose registers it clocks
    set band_sinks {}
    set gates {}
    foreach iterm [$source getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        $iterm disconnect
        if {[$master getName] eq "rast_lane"} {
            continue
        } elseif {[$master isBlock]} {
            dict lappend memory_pins $clock $iterm
        } elseif {[string match ICG* [$master getName]]} {
            foreach {column gate} [split_gate $inst $xs] {
                dict lappend gates $column $gate
            }
        } else {
            dict lappend band_sinks [nearest_column $xs [lindex [inst_xy $inst] 0]] $iterm
            dict set free_registers [$inst getName] $clock
        }
    }

    # port to the middle
    # the strips of port registers at the west edge take no other cells, so the trunk starts east
    # of them
    set start $band_left
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {[ord::dbu_to_microns [$box xMin]] <= $band_left + 0.001} {
                set start [expr {max($start, [ord::dbu_to_microns [$box xMax]])}]
            }
        }
    }
    set steps [expr {int(ceil(($middle - $start) / $trunk_step))}]
    set net $source
    for {set i 0} {$i < $steps} {incr i} {
        set x [expr {$start + 1.0 + $i * ($middle - $start) / $steps}]
        set net [add_buffer ${clock}_trunk_$i $trunk_cell $x $offset $net]
        lappend trunk_nets $net
    }

    # halves down to the columns
    set level [list [list $middle $xs $net]]
    set depth 0
    while {[llength $level]} {
        set next {}
        foreach node $level {
            lassign $node x group input
            if {[llength $group] == 1} {
                set name ${clock}_column_[lsearch $xs $group]
                set lane_net [add_buffer ${name}_lanes $trunk_cell $x $offset $input]
                lappend trunk_nets $lane_net
                foreach iterm [dict get $columns $group] {
                    $iterm connect $lane_net
                }
                if {[dict exists $band_sinks $group]} {
                    set tap [add_buffer ${name}_band $tree_root $x $offset $input]
                    foreach iterm [dict get $band_sinks $group] {
                        $iterm connect $tap
                    }
                    lappend tap_nets $tap
                    dict set taps ${name}_band [list [[$block findInst ${name}_band_buffer] findITerm A] ${name}_lanes_buffer/A]
                }
                # a clock gate takes the clock at the column, beside the band's tap, so that its
                # registers start from the same point as the others
                if {[dict exists $gates $group]} {
                    foreach gate [dict get $gates $group] {
                        [$gate findITerm CLK] connect $input
                        lappend gated [[$gate findITerm GCLK] getNet]
                        dict set taps ${name}_gate[llength $gated] [list [$gate findITerm CLK] ${name}_lanes_buffer/A]
                    }
                }
                continue
            }
            set half [expr {[llength $group] / 2}]
            foreach part [list [lrange $group 0 $half-1] [lrange $group $half end]] side {west east} {
                set child [expr {([lindex $part 0] + [lindex $part end]) / 2}]
                set branch [add_buffer ${clock}_split_${depth}_[format %.0f $x]_$side $trunk_cell $x $offset $input]
                lappend trunk_nets $branch
                lappend next [list $child $part $branch]
            }
        }
        set level $next
        incr depth
    }
    if {[llength [$source getITerms]] != 1} {
        error "$clock still drives [llength [$source getITerms]] pins beside its first trunk buffer"
    }
}
global_connect
detailed_placement

# trunk wires on M6 and M7, wide and at twice the spacing
create_ndr -name clock_trunk -spacing "M1 *1 M2:M7 *2 M8:Pad *1" -width "M1:M5 *1 M6:M7 $trunk_width M8:Pad *1"
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
    keep_net_layers M6-M7 [get_nets [$net getName]]
}
foreach net [concat $trunk_nets $tap_nets] {
    foreach iterm [$net getITerms] {
        [$iterm getInst] setPlacementStatus FIRM
    }
}

# register trees below the column taps, and behind the clock gates
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [lmap net [concat $tap_nets $gated] { $net getName }] \
    -buf_list $tree_buffers -root_buf $tree_root -max_skew $tree_skew -apply_ndr none
report_cts -out_file $out/reports/clock_tree.txt

# tap balance
# the trees below the taps differ in depth with their register counts, and a clock gate adds its
# own delay, so a tap whose registers see the clock earlier than those of the latest tap of its
# clock takes delay buffers ahead of it, one a round. Below a tap stand only buffers, clock gates
# and registers.
proc registers_below {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            if {[get_property $pin is_register_clock] && ![string match ICG* [get_property $cell ref_name]]} {
                lappend found $pin
            } else {
                lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            }
        }
    }
    return $found
}
proc tap_latency {iterm reference} {
    set output [lmap pin [[$iterm getInst] getITerms] { expr {[$pin isOutputSignal] ? [$pin getNet] : [continue]} }]
    set arrivals [lmap pin [registers_below [get_nets [$output getName]]] { get_property $pin arrival_max_rise }]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [get_property [get_pins $reference] arrival_max_rise]}
}
set_propagated_clock [all_clocks]
set balance [open $out/reports/clock_taps.txt w]
set step $tap_step
for {set round 0} {$round < $tap_rounds} {incr round} {
    estimate_parasitics -placement
    set latencies [dict map {name tap} $taps { tap_latency {*}$tap }]
    if {$round == 0} {
        set targets {}
        foreach name [dict keys $taps] {
            regexp {^(.*)_column_} $name -> clock
            if {![dict exists $targets $clock] || [dict get $targets $clock] < [dict get $latencies $name]} {
                dict set targets $clock [dict get $latencies $name]
            }
        }
    } elseif {[llength $delayed]} {
        set step [expr {[tcl::mathop::+ {*}[lmap name $delayed { expr {[dict get $latencies $name] - [dict get $previous $name]} }]] / [llength $delayed]}]
    }
    set delayed {}
    dict for {name late} $latencies {
        regexp {^(.*)_column_} $name -> clock
        puts $balance [format "round %d %-24s %6.1f ps" $round $name $late]
        if {[dict get $targets $clock] - $late > $step / 2} {
            set iterm [lindex [dict get $taps $name] 0]
            lassign [inst_xy [$iterm getInst]] x y
            set delay [add_buffer ${name}_delay$round $tap_delay_cell $x [expr {$y - $band_middle}] [$iterm getNet]]
            $iterm disconnect
            $iterm connect $delay
            lappend delay_nets $delay
            lappend delayed $name
        }
    }
    if {![llength $delayed]} {
        break
    }
    set previous $latencies
}
close $balance
global_connect
detailed_placement
set_dont_touch [get_nets [lmap net $trunk_nets { $net getName }]]

# memory clock pins
# each memory gets a buffer of its own beside its pins, driven from the input of the nearest leaf
# buffer of the register tree, so that the memory's clock keeps pace with the registers that it
# talks to and its pins' load stays off their leaf; a leaf behind a clock gate never serves
set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set clocks [lsort -unique [lmap iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        expr {[$iterm isInputSignal] ? ([dict exists $free_registers $name] ? [dict get $free_registers $name] : "none") : [continue]}
    }]]
    if {[llength $clocks] == 1 && $clocks ne "none"} {
        lassign [inst_xy $inst] x y
        dict lappend leaves $clocks [list $inst $x $y]
    }
}
set joined [open $out/reports/memory_clocks.txt w]
dict for {clock pins} $memory_pins {
    set pins_by_memory {}
    foreach iterm $pins {
        dict lappend pins_by_memory [[$iterm getInst] getName] $iterm
    }
    dict for {name iterms} $pins_by_memory {
        set box [[lindex $iterms 0] getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        lassign [lindex [lsort -real -index 1 [lmap leaf [dict get $leaves $clock] {
            list [lindex $leaf 0] [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]
        }]] 0] leaf distance
        set net [add_buffer ${clock}_memory[dict size $joined_memories] $memory_clock_cell $x [expr {$y - $band_middle}] \
            [[$leaf findITerm A] getNet]]
        dict set joined_memories $name $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        puts $joined [format "%s %s from %s, %.1f um away" $name [$net getName] [$leaf getName] $distance]
    }
}
close $joined
global_connect
detailed_placement

estimate_parasitics -placement
report_stage clock
write_db $out/7_clock.odb
