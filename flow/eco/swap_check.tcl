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
read_db $out/$::env(ECO_OUT_DB)
source $platform/setRC.tcl
set ::clock_tree_built 1

# the swap timed the functional mode; the scan paths of shift mode keep the same floors. The mode
# is timed as sign-off times it, with scan_en and test_mode held high
set ::env(SIGNOFF_MODE) shift
read_sdc [string map {.func.sdc .shift.sdc} $sdc]
set_propagated_clock [all_clocks]
read_spef $::env(ECO_START_SPEF)

set floors {}
set summary [open $out/reports/eco2_summary.txt]
foreach line [split [read $summary] \n] {
    if {[regexp {^(margin_ps|start_hold_ss_ps|start_hold_ff_ps) ([-0-9.]+)$} $line -> key value]} {
        dict set floors $key $value
    }
}
close $summary
if {[dict size $floors] != 3} {
    error "the swap's summary lacks its margin or hold floors"
}

proc worst_ps {corner side} {
    foreach scene [sta::scenes] {
        if {[$scene name] eq $corner} {
            return [expr {[sta::worst_slack_scene $scene $side] * 1e12}]
        }
    }
    error "no corner $corner"
}

set setup [worst_ps ss max]
set hold_ss [worst_ps ss min]
set hold_ff [worst_ps ff min]
set summary [open $out/reports/eco2_summary.txt a]
puts $summary [format "shift_setup_ss_ps %.1f" $setup]
puts $summary [format "shift_hold_ss_ps %.1f" $hold_ss]
puts $summary [format "shift_hold_ff_ps %.1f" $hold_ff]
close $summary
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/reports/eco2_shift_hold_paths.txt

# the released floors; the check rounds to a tenth of a picosecond, as the summary does
set failed {}
if {$setup < [dict get $floors margin_ps] - 0.05} {
    lappend failed "setup at SS [format %.1f $setup] ps"
}
if {$hold_ss < [dict get $floors start_hold_ss_ps] - 0.05} {
    lappend failed "hold at SS [format %.1f $hold_ss] ps"
}
if {$hold_ff < [dict get $floors start_hold_ff_ps] - 0.05} {
    lappend failed "hold at FF [format %.1f $hold_ff] ps"
}
if {[llength $failed]} {
    error "shift mode below the swap's floors: [join $failed {, }]"
}
puts [format "shift: setup ss %.1f ps, hold ss %.1f ps, hold ff %.1f ps" $setup $hold_ss $hold_ff]
