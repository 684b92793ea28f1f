set platform $::env(PLATFORM_DIR)
set out $::env(ARCS_OUT)
set started [clock seconds]
proc progress {what} {
    global started
    puts "arcs: $what at [expr {[clock seconds] - $started}] s"
}

# one corner to a session, as the views are written
set tag $::env(ARCS_CORNER)
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
foreach library $::env(ARCS_MACRO_LIBS) {
    read_liberty $library
}
progress "libraries of $tag read"

# netlists
# the lane alone, or the top with every lane instance in full
foreach netlist $::env(ARCS_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(ARCS_DESIGN)
set lanes {}
if {$::env(ARCS_LANES) > 0} {
    set lanes [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rast_lane" *] { get_full_name $cell }]]
    if {[llength $lanes] != $::env(ARCS_LANES)} {
        error "the top holds [llength $lanes] lane instances, not $::env(ARCS_LANES)"
    }
}
progress "linked, [llength $lanes] lane instances"

# output load
# the timer reduces each net's parasitics once, with the port loads of that moment, and does not
# redo it when a load changes; the load is therefore set once, ahead of the first timing
set load $::env(ARCS_LOAD)
set_load $load [all_outputs]

# parasitics
read_spef $::env(ARCS_SPEF)
foreach lane $lanes {
    read_spef -path $lane $::env(ARCS_LANE_SPEF)
}

# annotation
# a driver without parasitics counts only where its net has a load; unused outputs (such as a full
# adder's CON) have no net
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    error "cannot read the annotation report"
}
set loaded {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        error "the annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
set table [open $out/annotation.tsv w]
puts $table "drivers\tunannotated_loaded\texample"
puts $table [format "%d\t%d\t%s" $drivers [llength $loaded] [lindex $loaded 0]]
close $table
progress "parasitics read, [llength $loaded] loaded drivers unannotated"

# constraints
# the check's copy of the mode's constraints has no port delays, so every input starts at the
# ideal edge of the default clock, as the view's arcs do
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set launch [sta::default_arrival_clock]
set_input_delay 0 -clock $launch $data_inputs
set launch_name [get_name $launch]
progress "constraints read"

# edge time of a clock
proc edge_time {clock edge} {
    sta::time_sta_ui [[sta::find_clock $clock] time $edge]
}

# arcs at one point of the tables
# setup and hold: the worst margin over the path ends that each input reaches, by target clock and
# edge; a margin counts from the clock's edge at its port, so it holds the capture clock's latency.
# One search from every input serves most endpoints. An endpoint that fills its share of paths can
# hide a further input's path there, so each input that reaches such endpoints is searched again
# to them alone.
set endpoint_paths 16
proc path_margins {worst_name rf side path_ends} {
    upvar $worst_name worst
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set counts {}
    foreach path_end $path_ends {
        if {![$path_end is_check] && ![$path_end is_path_delay]} continue
        set edge [$path_end target_clk_edge]
        if {$edge eq "NULL"} continue
        dict incr counts [get_full_name [$path_end pin]]
        set port [get_full_name [[[$path_end path] start_path] pin]]
        set clock [get_name [$path_end target_clk]]
        set clock_edge [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
        set latency [sta::time_sta_ui [$path_end target_clk_delay]]
        set margin [sta::time_sta_ui [$path_end margin]]
        set value [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
        set key [list $port $clock ${check}_$clock_edge]
        if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
            dict set worst $key $value
        }
    }
    return $counts
}

proc input_arcs {table point} {
    global data_inputs endpoint_paths
    set input_names [lmap port $data_inputs { get_full_name $port }]
    foreach rf {rise fall} {
        foreach side {max min} {
            set worst {}
            set counts [path_margins worst $rf $side [find_timing_paths -${rf}_from $data_inputs -path_delay $side \
                -group_path_count 100000000 -endpoint_path_count $endpoint_paths -unique_paths_to_endpoint]]
            set full [dict keys [dict filter $counts script {endpoint count} { expr {$count >= $endpoint_paths} }]]
            if {[llength $full]} {
                set ends [get_pins $full]
                set sources [lsort -unique [lmap pin [get_fanin -to $ends -startpoints_only -flat] {
                    set name [get_full_name $pin]
                    expr {$name in $input_names ? $name : [continue]}
                }]]
                foreach source $sources {
                    path_margins worst $rf $side [find_timing_paths -${rf}_from [get_ports $source] -to $ends -path_delay $side \
                        -group_path_count 100000000 -endpoint_path_count 1]
                }
                progress "point $point, $rf $side: [llength $full] endpoints searched again from [llength $sources] inputs, such as [lindex $sources 0]"
            }
            dict for {key value} $worst {
                lassign $key port clock arc
                puts $table [format "%s\t%s\t%s\t%s\t%s\t%.3f" $point $arc $port $clock $rf $value]
            }
        }
    }
}

# clock to output: the latest and earliest arrival at each output from a clock's edge at its port
proc output_arcs {table point port} {
    global launch_name
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
        foreach side {max min} {
            set found {}
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                set text [$path tag]
                if {[string first " $launch_name " $text] >= 0} {
                    dict set found [list - combinational] [sta::time_sta_ui [$path arrival]]
                    continue
                }
                if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } $text -> clock mark]} {
                    error "cannot read the path tag $text"
                }
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [expr {[sta::time_sta_ui [$path arrival]] - [edge_time $clock $edge]}]
                set key [list $clock [expr {$edge eq "rise" ? "rising_edge" : "falling_edge"}]]
                if {![dict exists $found $key] || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
                    dict set found $key $value
                }
            }
            $paths finish
            dict for {key value} $found {
                lassign $key clock arc
                puts $table [format "%s\t%s_%s\t%s\t%s\t%s\t%.3f" $point $arc $side [get_full_name $port] $clock $rf $value]
            }
        }
    }
}

# clock insertion: the latest and earliest arrival at every register clock pin, by edge at the port
proc insertion_arcs {table point} {
    set found {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        foreach vertex [$pin vertices] {
            foreach rf {rise fall} {
                foreach side {max min} {
                    set paths [$vertex path_iterator $rf $side]
                    while {[$paths has_next]} {
                        set path [$paths next]
                        if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} continue
                        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                        set value [expr {[sta::time_sta_ui [$path arrival]] - [edge_time $clock $edge]}]
                        set key [list $clock $edge $side]
                        if {![dict exists $found $key] || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
                            dict set found $key $value
                        }
                    }
                    $paths finish
                }
            }
        }
    }
    dict for {key value} $found {
        lassign $key clock edge side
        puts $table [format "%s\t%s_clock_tree_path\t%s\t%s\t%s\t%.3f" $point $side $clock $clock $edge $value]
    }
}

# the view's setup and hold arcs carry the on-chip-variation derate of the constraints; its delay
# arcs (clock to output, clock tree) carry none, since the tool that reads the view derates them
set table [open $out/arcs.tsv w]
puts $table "point\tarc\tport\tclock\tedge\tvalue_ps"
set points [split $::env(ARCS_POINTS) ","]
proc apply_point {point} {
    global clock_ports data_inputs load
    lassign $point clock_slew data_slew
    set_input_transition $clock_slew [get_ports $clock_ports]
    set_input_transition $data_slew $data_inputs
    return "$clock_slew/$data_slew/$load"
}
foreach point $points {
    set name [apply_point $point]
    input_arcs $table $name
    flush $table
    progress "point $name: inputs"
}
unset_timing_derate
foreach point $points {
    set name [apply_point $point]
    sta::worst_slack -max
    insertion_arcs $table $name
    foreach port [all_outputs] {
        output_arcs $table $name $port
    }
    flush $table
    progress "point $name: insertion and outputs"
}
close $table
puts "arcs: done"
