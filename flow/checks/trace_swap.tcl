# runs the threshold swap as the flow does and prints every swap and take-back of the cells named
# in TRACE_CELLS, with the path or pin that took each back
set watched $::env(TRACE_CELLS)
# endpoints to report beside those of the take-backs, as pin and side pairs
set trace_ends [expr {[info exists ::env(TRACE_ENDS)] ? $::env(TRACE_ENDS) : {}}]
set trace_done 0

# each definition of the swap's own proc gets an execution trace
rename proc tcl_proc
tcl_proc proc {name arguments body} {
    uplevel 1 [list tcl_proc $name $arguments $body]
    if {$name eq "swap"} {
        trace add execution swap enter trace_swap
    }
}

tcl_proc trace_swap {command operation} {
    lassign $command -> inst master
    set name [$inst getName]
    if {$name ni $::watched || $::trace_done} {
        return
    }
    set caller [expr {[info level] > 1 ? [lindex [info level -1] 0] : "main"}]
    set round [uplevel #0 {set round}]
    switch -- $caller {
        revert_paths {
            set path_end [uplevel 1 {set path_end}]
            dict set ::trace_ends [get_full_name [$path_end pin]] [$path_end min_max]
            puts [format "trace: round %d, %s taken back to %s, as a cell of or beside the path to %s (%s, slack %.2f ps)" \
                $round $name $master [get_full_name [$path_end pin]] [$path_end min_max] [expr {[$path_end slack] * 1e12}]]
            foreach pin [[$path_end path] pins] {
                set net [get_nets -quiet -of_objects $pin]
                set loads [expr {[llength $net] ? [lmap load [get_pins -quiet -of_objects $net] { get_full_name $load }] : {}}]
                puts "trace:   [get_full_name $pin][expr {[lsearch -glob $loads $name/*] >= 0 ? " (net loads $name)" : ""}]"
            }
        }
        revert_limit_pins {
            puts "trace: round $round, $name taken back to $master beside limit pin [uplevel 1 {set name}]"
        }
        default {
            # a take-back puts the round's start master back; a swap moves away from it
            if {$master eq [dict get [set ::previous] $name] && [[$inst getMaster] getName] ne $master} {
                puts "trace: round $round, $name taken back to $master in the fan-in of [get_full_name [lindex [uplevel 1 {set end}] 0]]"
            } else {
                puts "trace: round $round, $name swapped to $master"
            }
        }
    }
}

source flow/eco/swap.tcl
set trace_done 1

# each watched cell alone at its next threshold, on the swapped design
proc end_slack {pin side} {
    set path_end [lindex [find_timing_paths -path_delay $side -corner [expr {$side eq "max" ? "ss" : "ff"}] -to [get_pins $pin]] 0]
    expr {[$path_end slack] * 1e12}
}

foreach name $watched {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    puts "trace: $name ends as $master"
    if {![dict exists $pairs $master]} {
        continue
    }
    set before [list [worst_ps ss max] [worst_ps ff min]]
    set ends_before [dict map {pin side} $trace_ends { end_slack $pin $side }]
    swap $inst [lindex [dict get $pairs $master] 0]
    puts [format "trace: %s alone at %s: worst setup ss %.2f to %.2f ps, worst hold ff %.2f to %.2f ps" $name \
        [[$inst getMaster] getName] [lindex $before 0] [worst_ps ss max] [lindex $before 1] [worst_ps ff min]]
    dict for {pin side} $trace_ends {
        puts [format "trace:   %s %s slack %.2f to %.2f ps" $pin $side [dict get $ends_before $pin] [end_slack $pin $side]]
    }
    swap $inst $master
}
