set level $::env(ECO_LEVEL)
source flow/$level/settings.tcl
source flow/$level/corners.tcl
if {$level eq "lane"} {
    define_corners ss ff
    read_corner SS ss
    read_corner FF ff
    set sdc $::env(LANE_SDC)
} else {
    set sdc $::env(TOP_SDC)
}
set out $::env(ECO_DIR)
read_db $::env(ECO_START_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# the released extraction: a swap keeps every wire, so the parasitics stay those of the start
read_spef $::env(ECO_START_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# setup slack at SS that every swap must leave, in ps, set from the most that the flow's own
# extraction and timer read above sign-off at any endpoint of the released layout
set setup_margin $::env(ECO_SETUP_MARGIN)
# a cell is tried only where its slack covers twice the table's delay loss, since its output
# slew also slows the cells that it drives
set loss_guard 2.0
# batches shrink from pass to pass; a cell taken back in one pass is tried again in the next,
# since most go back only for sharing a path with another cell of their batch
set batch_sizes $::env(ECO_BATCHES)
set max_rounds 40

# threshold pairs: next higher threshold, leakage and delay loss of each master
set pairs {}
set table [open $::env(ECO_PAIRS)]
gets $table
while {[gets $table line] >= 0} {
    lassign [split $line \t] master higher leak_tt higher_tt leak_ss higher_ss loss
    dict set pairs $master [list $higher [expr {$leak_tt - $higher_tt}] [expr {$leak_ss - $higher_ss}] $loss]
}
close $table

proc threshold {master} {
    regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt
    return $vt
}

proc worst_ps {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        }
    }
    error "no corner $corner"
}

proc violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

# start state
# an endpoint that starts below the margin keeps its own slack as its floor
set start_setup [worst_ps ss max]
set hold_floor [dict create ss [worst_ps ss min] ff [worst_ps ff min]]
set start_violations [violations]
set below_margin {}
foreach path_end [find_timing_paths -path_delay max -corner ss -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
    dict set below_margin [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]
}
puts [format "start: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps, slew/cap/fanout violations %s, %d endpoints below the margin" \
    $start_setup [dict get $hold_floor ss] [dict get $hold_floor ff] $start_violations [dict size $below_margin]]

# candidates: standard cells with a higher threshold; the clock tree's buffers, inverters and
# gates stay as released, so insertion delay and skew stay too
set candidates {}
set clock_cells 0
set start_master {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    dict set start_master [$inst getName] $master
    if {![dict exists $pairs $master]} {
        continue
    }
    set clock 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        incr clock_cells
        continue
    }
    # ECO 1 left every released cell of the top marked dont_touch, which held them through its own
    # repair; a swap changes the master alone and puts the mark back
    if {![llength [get_lib_cells -quiet $master]]} {
        continue
    }
    lappend candidates $inst
}
puts "candidates [llength $candidates], clock tree cells kept [expr {$clock_cells}]"

# worst setup slack through a cell, at its outputs, in ps; a cell on no timed path has none
proc cell_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set pin [get_pins -quiet [$iterm getName]]
        if {![llength $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc swap {inst master} {
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells [$inst getName]] [get_lib_cells */$master]
    $inst setDoNotTouch $held
}

# cells of this round on failing paths go back and are tried no more, and so do the cells that
# load a net of the path, since a higher threshold's smaller input pin speeds up its driver, and
# the registers on the clock nets of its two ends, whose clock pins load the leaves of the tree
proc revert_paths {paths round_cells} {
    global previous frozen block
    set reverted 0
    foreach path_end $paths {
        set names {}
        set pins [[$path_end path] pins]
        set capture [$path_end target_clk_path]
        if {$capture ne "NULL" && $capture ne ""} {
            lappend pins {*}[$capture pins]
        }
        set nets {}
        foreach pin $pins {
            lappend names [get_full_name [get_cells -of_objects $pin]]
            lappend nets {*}[get_nets -quiet -of_objects $pin]
        }
        foreach net $nets {
            foreach load [get_pins -quiet -of_objects $net] {
                lappend names [get_full_name [get_cells -of_objects $load]]
            }
        }
        set end [$block findInst [get_full_name [get_cells -of_objects [$path_end pin]]]]
        foreach iterm [$end getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                foreach load [$net getITerms] {
                    lappend names [[$load getInst] getName]
                }
            }
        }
        foreach name [lsort -unique $names] {
            if {[dict exists $round_cells $name] && ![dict exists $frozen $name]} {
                swap [$block findInst $name] [dict get $previous $name]
                dict set frozen $name 1
                incr reverted
            }
        }
    }
    return $reverted
}

proc revert_limit_pins {round_cells} {
    global previous frozen block
    set reverted 0
    with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
    foreach line [split $text \n] {
        set name [lindex $line 0]
        if {![regexp {/} $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            continue
        }
        foreach net_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin]] {
            set cell [get_full_name [get_cells -of_objects $net_pin]]
            if {[dict exists $round_cells $cell] && ![dict exists $frozen $cell]} {
                swap [$block findInst $cell] [dict get $previous $cell]
                dict set frozen $cell 1
                incr reverted
            }
        }
    }
    return $reverted
}

# reach, from below and from above: a cell whose worst path keeps the margin with every candidate
# on that path swapped one step (whole_path), and a cell whose slack covers its own loss with the
# rest as released (alone)
set reach {}
set reach_saved 0.0
foreach inst $candidates {
    set master [[$inst getMaster] getName]
    set class [threshold $master]
    dict incr reach "candidates_$class"
    set slack [cell_slack $inst]
    if {$slack - $setup_margin >= [lindex [dict get $pairs $master] 3]} {
        dict incr reach "alone_$class"
    }
    if {$slack >= 1e8} {
        dict incr reach "whole_path_$class"
        set reach_saved [expr {$reach_saved + [lindex [dict get $pairs $master] 1]}]
        continue
    }
    set through {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend through [get_pins [$iterm getName]]
        }
    }
    set path_end [lindex [find_timing_paths -path_delay max -corner ss -through $through -group_path_count 1 -endpoint_path_count 1] 0]
    set loss 0.0
    set seen {}
    foreach pin [[$path_end path] pins] {
        set cell_name [get_full_name [get_cells -of_objects $pin]]
        if {[dict exists $seen $cell_name]} {
            continue
        }
        dict set seen $cell_name 1
        set cell_master [get_property [get_cells -of_objects $pin] ref_name]
        if {[dict exists $pairs $cell_master]} {
            set loss [expr {$loss + [lindex [dict get $pairs $cell_master] 3]}]
        }
    }
    if {$slack - $setup_margin >= $loss} {
        dict incr reach "whole_path_$class"
        set reach_saved [expr {$reach_saved + [lindex [dict get $pairs $master] 1]}]
    }
}
dict set reach whole_path_saved_tt_pw [format %.0f $reach_saved]
puts "reach: $reach"

set rounds {}
set round 0
set taken_back 0
foreach batch_size $batch_sizes {
set frozen {}
for {set pass_round 1} {$pass_round <= $max_rounds} {incr pass_round} {
    # eligible cells by leakage saved per picosecond lost
    set eligible {}
    foreach inst $candidates {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[dict exists $frozen $name] || ![dict exists $pairs $master]} {
            continue
        }
        lassign [dict get $pairs $master] higher saved_tt saved_ss loss
        set slack [cell_slack $inst]
        if {$slack - $setup_margin < $loss_guard * $loss} {
            continue
        }
        lappend eligible [list $inst $higher [expr {$saved_tt / max($loss, 0.1)}]]
    }
    if {![llength $eligible]} {
        break
    }
    incr round
    set batch [lrange [lsort -real -decreasing -index 2 $eligible] 0 [expr {$batch_size - 1}]]
    set round_cells {}
    set previous {}
    foreach item $batch {
        lassign $item inst higher
        set name [$inst getName]
        dict set previous $name [[$inst getMaster] getName]
        dict set round_cells $name 1
        swap $inst $higher
    }

    # time again and take back the cells on every path that fell below a floor
    set reverted 0
    for {set pass 1} {$pass <= 20} {incr pass} {
        set failing {}
        set floors [list max ss $setup_margin min ss [expr {[dict get $hold_floor ss] - 0.05}] min ff [expr {[dict get $hold_floor ff] - 0.05}]]
        set ends {}
        foreach {side corner floor} $floors {
            foreach path_end [find_timing_paths -path_delay $side -corner $corner -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
                set end_floor $floor
                set name [get_full_name [$path_end pin]]
                if {$side eq "max" && [dict exists $below_margin $name]} {
                    set end_floor [expr {[dict get $below_margin $name] - 0.05}]
                    if {[$path_end slack] * 1e12 >= $end_floor} {
                        continue
                    }
                }
                lappend failing $path_end
                lappend ends [list [$path_end pin] $side $corner $end_floor]
            }
        }
        set limit_change [expr {[violations] ne $start_violations}]
        if {![llength $failing] && !$limit_change} {
            break
        }
        set count [revert_paths $failing $round_cells]
        if {$limit_change} {
            incr count [revert_limit_pins $round_cells]
        }
        if {!$count} {
            # the worst path of an endpoint may run beside the one reported: take every path to it
            # below the floor
            set wider {}
            foreach end $ends {
                lassign $end pin side corner floor
                lappend wider {*}[find_timing_paths -path_delay $side -corner $corner -to $pin -slack_max $floor -group_path_count 1000 -endpoint_path_count 1000]
            }
            set count [revert_paths $wider $round_cells]
        }
        if {!$count} {
            # last, every cell of this round in the fan-in cones of the failing endpoints
            foreach end $ends {
                foreach cell [get_fanin -to [lindex $end 0] -flat -only_cells] {
                    set name [get_full_name $cell]
                    if {[dict exists $round_cells $name] && ![dict exists $frozen $name]} {
                        swap [$block findInst $name] [dict get $previous $name]
                        dict set frozen $name 1
                        incr count
                    }
                }
            }
        }
        if {!$count} {
            error "round $round: [llength $failing] failing paths and limits [violations] with no cell of this round to take back"
        }
        incr reverted $count
    }
    if {$pass > 20} {
        error "round $round: paths still failing after 20 passes"
    }
    set kept [expr {[llength $batch] - $reverted}]
    set line [format "round %d (batch %d): %d eligible, %d swapped, %d taken back, setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps" \
        $round $batch_size [llength $eligible] [llength $batch] $reverted [worst_ps ss max] [worst_ps ss min] [worst_ps ff min]]
    puts $line
    lappend rounds $line
    incr taken_back $reverted
    if {!$kept && [llength $batch] == [llength $eligible]} {
        break
    }
}
}

set func_setup [worst_ps ss max]
set func_hold [dict create ss [worst_ps ss min] ff [worst_ps ff min]]

# swaps by start and end threshold, and the leakage that the table gives for them
set report [open $out/reports/eco2_swaps.tsv w]
puts $report "instance\tstart\tend"
set moves {}
set cells_changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set start [dict get $start_master $name]
    if {$master ne $start} {
        puts $report "$name\t$start\t$master"
        dict incr moves "[threshold $start] to [threshold $master]"
        incr cells_changed
    }
}
close $report

set summary [open $out/reports/eco2_summary.txt w]
puts $summary [format "margin_ps %.1f" $setup_margin]
puts $summary [format "start_setup_ss_ps %.1f" $start_setup]
puts $summary "start_endpoints_below_margin [dict size $below_margin]"
puts $summary [format "start_hold_ss_ps %.1f" [dict get $hold_floor ss]]
puts $summary [format "start_hold_ff_ps %.1f" [dict get $hold_floor ff]]
foreach key [lsort [dict keys $reach]] {
    puts $summary "$key [dict get $reach $key]"
}
puts $summary "clock_tree_cells_kept $clock_cells"
puts $summary "cells_swapped $cells_changed"
foreach move [lsort [dict keys $moves]] {
    puts $summary "swapped [string map {{ } _} $move] [dict get $moves $move]"
}
puts $summary "taken_back $taken_back"
puts $summary [format "func_setup_ss_ps %.1f" $func_setup]
puts $summary [format "func_hold_ss_ps %.1f" [dict get $func_hold ss]]
puts $summary [format "func_hold_ff_ps %.1f" [dict get $func_hold ff]]
foreach line $rounds {
    puts $summary $line
}
close $summary

write_db $out/$::env(ECO_OUT_DB)
