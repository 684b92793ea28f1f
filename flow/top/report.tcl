# late and early clock arrival at a pin in one corner, derates included
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock edge reaches [get_full_name $pin] at $corner"
    }
    list $early $late
}

# figures of a stage: slack at each corner, and the clock's arrival at the lane pins, the band's
# registers and the memories, from the late and early edges at each corner
proc report_stage {stage} {
    global out
    set summary [open $out/reports/${stage}_timing.txt w]
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach {side check} {max setup min hold} {
            puts $summary [format "%s_wns_%s_ps %.1f" $check $corner [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]]
            puts $summary [format "%s_tns_%s_ps %.1f" $check $corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
        }
    }

    set groups {}
    set lanes [get_cells -filter "ref_name == rast_lane" *]
    set memories [get_cells -filter "ref_name =~ fake*" *]
    set pins [concat [all_registers -clock_pins] [get_pins -of_objects $lanes -filter "name =~ *clk"] \
        [get_pins -of_objects $memories -filter "is_register_clock"]]
    foreach pin $pins {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match ICG* $master]} {
            continue
        }
        set group [expr {$master eq "rast_lane" ? "lanes" : [string match fake* $master] ? "memories" : "registers"}]
        foreach clock [get_property $pin clocks] {
            dict lappend groups [get_name $clock] $group $pin
        }
    }
    foreach clock [lsort [dict keys $groups]] {
        set pins_by_group {}
        foreach {group pin} [dict get $groups $clock] {
            dict lappend pins_by_group $group $pin
        }
        foreach scene [sta::scenes] {
            set corner [$scene name]
            dict for {group pins} $pins_by_group {
                set early {}
                set late {}
                foreach pin $pins {
                    lassign [clock_arrival $pin $corner] first last
                    lappend early $first
                    lappend late $last
                }
                puts $summary [format "arrival_%s_%s_%s_ps %.1f %.1f %.1f early %.1f" $clock $group $corner \
                    [tcl::mathfunc::min {*}$late] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
                    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
            }
        }
    }

    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[llength [lmap iterm [$inst getITerms] { expr {[$iterm getSigType] in {POWER GROUND} ? [continue] : $iterm} }]]} {
            incr cells
        }
    }
    puts $summary "logic_cells $cells"
    close $summary

    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack -digits 1 > $out/reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_limits.txt
}
