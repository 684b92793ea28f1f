# figures of a stage: slack and clock latency at each corner, cells and area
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
    # latency at the register clock pins, derates included; the spread has no CRPR
    foreach scene [sta::scenes] {
        set corner [$scene name]
        foreach clock [all_clocks] {
            set name [get_name $clock]
            with_output_to_variable text { report_clock_latency -clock $name -scenes $corner -digits 1 }
            if {![regexp {rise -> rise.*?([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
                error "no latency of $name at $corner"
            }
            puts $summary [format "latency_%s_%s_ps %.1f %.1f" $name $corner $early $late]
            puts $summary [format "spread_%s_%s_ps %.1f" $name $corner [expr {$late - $early}]]
        }
    }
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[llength [get_lib_cells -quiet [[$inst getMaster] getName]]]} {
            incr cells
        }
    }
    puts $summary "cells $cells"
    with_output_to_variable text { report_design_area }
    regexp {([0-9.]+)% utilization} $text -> utilization
    puts $summary "utilization_pct $utilization"
    close $summary

    report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 > $out/reports/${stage}_setup_paths.txt
    report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $out/reports/${stage}_hold_paths.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/${stage}_limits.txt
}
