source flow/lane/settings.tcl
source flow/common/libraries.tcl
set out $::env(LANE_DIR)
read_db $out/3_scan.odb
read_sdc $::env(LANE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set rows [lsort -integer -index 0 [lmap row [$block getRows] { list [[$row getBBox] yMin] $row }]]
set site_width [[[lindex $rows 0 1] getSite] getWidth]

# registers and cells by unit
set unit_area [dict create]
set flops [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set unit [lindex [split [$inst getName] .] 0]
    if {[string match SDFH* [$master getName]]} {
        dict set flops $inst $unit
    }
    if {$unit in $unit_order} {
        dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight]}]
    }
}

# registers and ports that reach a register's D pin through logic alone
proc fanin {flop} {
    global flops
    set found {}
    set seen [dict create]
    set nets [list [[$flop findITerm D] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        if {[llength [$net getBTerms]]} {
            lappend found port
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $flops $driver]} {
                lappend found $driver
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    lsort -unique $found
}

# strongly connected parts of a graph given as a dict of successors, by Tarjan's method without
# recursion
proc strong_parts {successors} {
    set count 0
    set stack {}
    set parts {}
    foreach root [dict keys $successors] {
        if {[info exists number($root)]} continue
        set work [list [list $root 0]]
        while {[llength $work]} {
            lassign [lindex $work end] node next
            if {$next == 0} {
                set number($node) $count
                set low($node) $count
                incr count
                lappend stack $node
                set stacked($node) 1
            }
            set children [dict get $successors $node]
            if {$next < [llength $children]} {
                lset work end 1 [expr {$next + 1}]
                set child [lindex $children $next]
                if {![info exists number($child)]} {
                    lappend work [list $child 0]
                } elseif {[info exists stacked($child)]} {
                    set low($node) [expr {min($low($node), $number($child))}]
                }
                continue
            }
            set work [lrange $work 0 end-1]
            if {[llength $work]} {
                set parent [lindex $work end 0]
                set low($parent) [expr {min($low($parent), $low($node))}]
            }
            if {$low($node) == $number($node)} {
                set part {}
                while {1} {
                    set top [lindex $stack end]
                    set stack [lrange $stack 0 end-1]
                    unset stacked($top)
                    lappend part $top
                    if {$top eq $node} break
                }
                lappend parts $part
            }
        }
    }
    return $parts
}

# breadth-first distances from a set of nodes over a dict of successors
proc distances {start successors {step 1}} {
    set distance [dict create]
    foreach node $start {
        dict set distance $node 0
    }
    set frontier $start
    while {[llength $frontier]} {
        set next {}
        foreach node $frontier {
            foreach child [dict get $successors $node] {
                if {![dict exists $distance $child]} {
                    dict set distance $child [expr {[dict get $distance $node] + $step}]
                    lappend next $child
                }
            }
        }
        set frontier $next
    }
    return $distance
}

proc gcd {a b} {
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    return $a
}

# stages
# in a unit without a loop a register's stage is its distance from the registers that the
# unit's inputs feed. In the step unit the last stage feeds the first: its registers form one
# strongly connected part, round which the stages count from where records enter, and the
# registers ahead of that loop take the stages before it.
set column_plan {}
foreach unit $slice_units {
    set members [dict keys [dict filter $flops value $unit]]
    set readers [dict create]
    set sources [dict create]
    foreach flop $members {
        dict set readers $flop {}
        dict set sources $flop {}
    }
    set entries {}
    foreach flop $members {
        foreach source [fanin $flop] {
            if {$source ne "port" && [dict exists $readers $source]} {
                if {$source ne $flop} {
                    dict lappend readers $source $flop
                    dict lappend sources $flop $source
                }
            } else {
                lappend entries $flop
            }
        }
    }
    set entries [lsort -unique $entries]

    set loops [lmap part [strong_parts $readers] { expr {[llength $part] > 1 ? $part : [continue]} }]
    set folded [expr {[llength [concat {*}$loops]] > [llength $members] / 4}]
    set stage [dict create]
    if {!$folded} {
        dict for {flop distance} [distances $entries $readers] {
            dict set stage $flop [expr {$distance + 1}]
        }
        set first 1
        set depth [tcl::mathfunc::max {*}[dict values $stage]]
    } else {
        # every bit of a word that rides round the loop is a ring of its own, so the length of
        # the loop is the one that most of the rings share
        set lengths [dict create]
        set rings {}
        foreach part $loops {
            set in_part [dict create]
            foreach flop $part {
                dict set in_part $flop {}
            }
            foreach flop $part {
                dict set in_part $flop [lmap reader [dict get $readers $flop] { expr {[dict exists $in_part $reader] ? $reader : [continue]} }]
            }
            set around [distances [lindex $part 0] $in_part]
            set length 0
            dict for {flop children} $in_part {
                foreach child $children {
                    set length [gcd $length [expr {abs([dict get $around $flop] + 1 - [dict get $around $child])}]]
                }
            }
            dict incr lengths $length [llength $part]
            lappend rings [list $length $in_part $around]
        }
        set depth [lindex [lsort -stride 2 -index 1 -integer -decreasing $lengths] 0]
        set in_loop [dict create]
        foreach ring $rings {
            lassign $ring length in_part around
            if {$length != $depth} continue
            set phases [dict create]
            dict for {flop children} $in_part {
                set outside [expr {$flop in $entries}]
                foreach source [dict get $sources $flop] {
                    if {![dict exists $in_part $source]} {
                        set outside 1
                    }
                }
                if {$outside} {
                    dict incr phases [expr {[dict get $around $flop] % $depth}]
                }
            }
            set entry_phase [lindex [lsort -stride 2 -index 1 -integer -decreasing $phases] 0]
            dict for {flop children} $in_part {
                dict set stage $flop [expr {([dict get $around $flop] - $entry_phase) % $depth + 1}]
                dict set in_loop $flop 1
            }
        }
        set into [lmap flop [dict keys $in_loop] { expr {[dict get $stage $flop] == 1 ? $flop : [continue]} }]
        set ahead [dict create]
        foreach flop $members {
            dict set ahead $flop [lmap source [dict get $sources $flop] { expr {[dict exists $in_loop $source] ? [continue] : $source} }]
        }
        dict for {flop distance} [distances $into $ahead] {
            if {![dict exists $stage $flop]} {
                dict set stage $flop [expr {1 - $distance}]
            }
        }
        set first [tcl::mathfunc::min {*}[dict values $stage]]
    }

    # registers that hold constants or leave the loop take the stage after their sources or
    # before their readers
    set changed 1
    while {$changed} {
        set changed 0
        foreach flop $members {
            if {[dict exists $stage $flop]} continue
            set after [lmap source [dict get $sources $flop] { expr {[dict exists $stage $source] ? [dict get $stage $source] + 1 : [continue]} }]
            set before [lmap reader [dict get $readers $flop] { expr {[dict exists $stage $reader] ? [dict get $stage $reader] - 1 : [continue]} }]
            if {[llength $after] && [tcl::mathfunc::max {*}$after] <= $depth} {
                dict set stage $flop [tcl::mathfunc::max {*}$after]
                set changed 1
            } elseif {[llength $before] && [tcl::mathfunc::min {*}$before] >= $first} {
                dict set stage $flop [tcl::mathfunc::min {*}$before]
                set changed 1
            }
        }
    }
    set unplaced [expr {[llength $members] - [dict size $stage]}]
    puts "$unit: [dict size $stage] registers in stages $first to $depth[expr {$folded ? ", folded" : ""}], $unplaced left to placement"

    # words: a register's name without its indices, and the bit that its last index gives
    set words [dict create]
    set shapes [dict create]
    dict for {flop level} $stage {
        set name [lindex [split [$flop getName] {$}] 0]
        set word [regsub -all {\\?\[[0-9]+\\?\]} [string range $name [string length $unit.] end] {}]
        set bit 0
        regexp {\[([0-9]+)\\?\]$} $name -> bit
        dict lappend words [list $level $word] [list $bit $flop]
        dict set shapes [regsub -all {[0-9]+} $word #] $level 1
    }

    # each stage column stacks its words bit by bit, bit i of a word at its row i; words that
    # ride through many stages come first and in the same order, so they line up across the
    # stages, and a column that runs out of rows goes on in a second one beside it
    set pitch [dict get $slice_row_pitch $unit]
    set first_row [expr {$pin_keepout_rows + 2}]
    set free_rows [expr {[llength $rows] - 2 - $first_row}]
    set columns [dict create]
    set tallest 0
    for {set level $first} {$level <= $depth} {incr level} {
        set here {}
        dict for {key bits} $words {
            lassign $key at word
            if {$at != $level} continue
            set shape [regsub -all {[0-9]+} $word #]
            lappend here [list [expr {-[dict size [dict get $shapes $shape]]}] $shape $word [lsort -integer -index 0 $bits]]
        }
        set stack {{}}
        set used 0
        foreach entry [lsort -integer -index 0 [lsort -index 2 [lsort -index 1 $here]]] {
            set height [expr {[llength [lindex $entry 3]] * $pitch}]
            if {$used + $height > $free_rows && $used > 0} {
                lappend stack {}
                set used 0
            }
            lset stack end [concat [lindex $stack end] [list [lindex $entry 3]]]
            incr used $height
            set tallest [expr {max($tallest, $used)}]
        }
        dict set columns $level $stack
    }
    if {$tallest > $free_rows} {
        error "$unit: a word needs $tallest rows, more than the $free_rows free"
    }
    set column_count [tcl::mathfunc::max {*}[lmap {level stack} $columns { llength $stack }]]
    set widest 0
    foreach flop $members {
        set widest [expr {max($widest, [[$flop getMaster] getWidth])}]
    }
    dict set column_plan $unit [dict create first $first depth $depth folded $folded columns $columns \
        column_count $column_count pitch $pitch base_row [expr {$first_row + ($free_rows - $tallest) / 2}] \
        column_width [expr {$widest + round($slice_gap * $dbu)}]]
}

# columns along the data flow
# units take widths in the order of the data flow by their share of the area, and a slice unit
# at least the width of its columns
set core_width [$core dx]
set total_area [tcl::mathop::+ {*}[dict values $unit_area]]
set widths [dict create]
set fixed_width 0
foreach unit $unit_order {
    set width [expr {double($core_width) * [dict get $unit_area $unit] / $total_area}]
    if {[dict exists $column_plan $unit]} {
        set plan [dict get $column_plan $unit]
        set stages [expr {[dict get $plan depth] - [dict get $plan first] + 1}]
        set needed [expr {$stages * [dict get $plan column_count] * [dict get $plan column_width]}]
        set width [expr {max($width, $needed)}]
        set fixed_width [expr {$fixed_width + $width}]
    }
    dict set widths $unit $width
}
set flexible [expr {double($core_width - $fixed_width) / ($core_width - [tcl::mathop::+ {*}[lmap unit $slice_units { expr {double($core_width) * [dict get $unit_area $unit] / $total_area} }]])}]
if {$flexible <= 0} {
    error "the slice columns need [expr {$fixed_width / $dbu}] um of the [expr {$core_width / $dbu}] um core width"
}
set left [$core xMin]
set spans [dict create]
foreach unit $unit_order {
    set width [dict get $widths $unit]
    if {$unit ni $slice_units} {
        set width [expr {$width * $flexible}]
    }
    dict set spans $unit [list $left [expr {$left + $width}]]
    puts [format "%s: x %.2f to %.2f um" $unit [expr {double($left) / $dbu}] [expr {double($left + $width) / $dbu}]]
    set left [expr {$left + $width}]
}

# fixed cells already in the rows: taps and end caps
set taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the free spot nearest to x in a row, on the site grid
proc free_spot {y x width} {
    global taken site_width core
    set origin [$core xMin]
    set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
    set blocked [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    for {set step 0} {$step < 400} {incr step} {
        foreach candidate [list [expr {$x + $step * $site_width}] [expr {$x - $step * $site_width}]] {
            set clear [expr {$candidate >= $origin && $candidate + $width <= [$core xMax]}]
            foreach span $blocked {
                if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
                    set clear 0
                    break
                }
            }
            if {$clear} {
                return $candidate
            }
        }
    }
    error "no free spot near $x in the row at $y"
}

# sites
set scripted 0
set report [open $out/reports/slice_sites.tsv w]
puts $report "instance\tunit\tstage\tword\tbit\tx_um\ty_um"
dict for {unit plan} $column_plan {
    dict with plan {}
    lassign [dict get $spans $unit] span_left span_right
    set order {}
    for {set level $first} {$level <= $depth} {incr level} {
        lappend order $level
    }
    # the step unit is folded: its stages alternate from both ends, so the last lies beside the
    # first, and the registers ahead of the loop stand before it
    if {$folded} {
        set order [lrange $order 0 [expr {-$first}]]
        for {set low 1; set high $depth} {$low <= $high} {incr low; incr high -1} {
            lappend order $low
            if {$high != $low} {
                lappend order $high
            }
        }
    }
    set slot [expr {($span_right - $span_left) / [llength $order]}]
    set position -1
    foreach level $order {
        incr position
        set slot_left [expr {$span_left + $position * $slot + ($slot - $column_count * $column_width) / 2}]
        set column_index 0
        foreach column [dict get $columns $level] {
            set x [expr {round($slot_left + $column_index * $column_width)}]
            set row $base_row
            foreach bits $column {
                foreach entry $bits {
                    lassign $entry bit flop
                    lassign [lindex $rows $row] y row_object
                    set width [[$flop getMaster] getWidth]
                    set spot [free_spot $y $x $width]
                    $flop setOrient [$row_object getOrient]
                    $flop setLocation $spot $y
                    $flop setPlacementStatus FIRM
                    dict lappend taken $y [list $spot [expr {$spot + $width}]]
                    incr scripted
                    set word [lindex [split [string range [$flop getName] [string length $unit.] end] {[$}] 0]
                    puts $report [format "%s\t%s\t%d\t%s\t%d\t%.3f\t%.3f" [$flop getName] $unit $level $word $bit \
                        [expr {double($spot) / $dbu}] [expr {double($y) / $dbu}]]
                    incr row $pitch
                }
            }
            incr column_index
        }
    }
}
close $report

puts [format "slice registers: %d of %d (%.1f%%)" $scripted [dict size $flops] [expr {100.0 * $scripted / [dict size $flops]}]]

write_db $out/4_slices.odb
