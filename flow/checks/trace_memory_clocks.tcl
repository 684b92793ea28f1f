set platform $::env(PLATFORM_DIR)
set corner $::env(TRACE_CORNER)
set layout $::env(TRACE_LAYOUT)

# libraries of one corner
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $corner]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty [string map [list _ss.lib _[string tolower $corner].lib] $::env(LANE_LIB)]

# sign-off's import of the routed top and its extraction, timed as sign-off times the func mode
read_db $layout/layout/final.odb
read_spef $layout/parasitics/$corner.spef
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_cmd_units -time ps -capacitance fF -distance um
report_worst_slack -min -digits 1
set block [ord::get_db_block]

proc micron {value} {
    ord::dbu_to_microns $value
}

proc box_middle {box} {
    list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_xy {pin} {
    if {[$pin is_top_level_port]} {
        return [box_middle [[sta::sta_to_db_port [get_ports [get_full_name $pin]]] getBBox]]
    }
    box_middle [[sta::sta_to_db_pin $pin] getBBox]
}

# routed length of a net by layer, vias left out
proc net_length {net} {
    set net [sta::sta_to_db_net $net]
    set lengths {}
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return $lengths
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set item [odb::dbWirePathShape]
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                continue
            }
            set width [expr {[$shape xMax] - [$shape xMin]}]
            set height [expr {[$shape yMax] - [$shape yMin]}]
            dict incr lengths [[$shape getTechLayer] getName] [expr {max($width, $height) - min($width, $height)}]
        }
    }
    dict map {layer length} $lengths { format %.1f [micron $length] }
}

proc net_caps {net} {
    sta::redirect_string_begin
    report_net -digits 2 [get_full_name $net]
    set text [sta::redirect_string_end]
    set pin 0
    set wire 0
    regexp {Pin capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> pin
    regexp {Wire capacitance: (?:[0-9.]+-)?([0-9.]+)} $text -> wire
    list $pin $wire
}

proc late {pin} {
    get_property $pin arrival_max_rise
}

# stages from the clock port to a clock pin, late edge
proc clock_stages {sink} {
    set stages {}
    set pin $sink
    while {1} {
        set net [get_nets -of_objects $pin]
        set port [get_ports -quiet -of_objects $net]
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            set stages [linsert $stages 0 [list port [get_full_name $port] $net $pin [pin_xy [sta::get_port_pin $port]] [late [sta::get_port_pin $port]]]]
            break
        }
        set cell [get_cells -of_objects $driver]
        set input [get_pins -of_objects $cell -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"]
        set stages [linsert $stages 0 [list [get_property $cell ref_name] [get_full_name $cell] $net $pin \
            [pin_xy $driver] [expr {[late $driver] - [late $input]}] $driver]]
        set pin $input
    }
    return $stages
}

proc report_stages {title sink} {
    puts "\n$title: [get_full_name $sink]"
    puts [format "%-4s %-22s %-44s %8s %8s %7s %7s %7s %7s %7s  %s" \
        level cell instance cell_ps wire_ps slew_ps load_ff wire_ff pins_ff dist_um routed_um]
    set level 0
    foreach stage [clock_stages $sink] {
        lassign $stage master name net next xy delay driver
        set wire [expr {[late $next] - ($master eq "port" ? [late [sta::get_port_pin [get_ports $name]]] : [late $driver])}]
        lassign [net_caps $net] pins_cap wire_cap
        lassign $xy x y
        lassign [pin_xy $next] next_x next_y
        set distance [expr {abs($next_x - $x) + abs($next_y - $y)}]
        set routed [net_length $net]
        puts [format "%-4d %-22s %-44s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f  %s" $level $master $name $delay $wire \
            [get_property $next slew_max_rise] [expr {$pins_cap + $wire_cap}] $wire_cap $pins_cap $distance $routed]
        incr level
    }
    puts [format "arrival late %.1f ps, early %.1f ps" [late $sink] [get_property $sink arrival_min_rise]]
}

# memory clock pins and the nearest register below the same parent
set memories [get_cells -filter "ref_name =~ fake*" *]
foreach memory $memories {
    foreach sink [get_pins -of_objects $memory -filter "lib_pin_name =~ *clk"] {
        report_stages memory $sink
        set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]]
        set parent [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
        lassign [pin_xy $sink] x y
        set nearest ""
        foreach leaf [get_cells -of_objects [get_pins -of_objects $parent -filter "direction == input"]] {
            if {[get_full_name $leaf] eq [get_full_name $buffer]} {
                continue
            }
            set output [get_pins -of_objects $leaf -filter "direction == output"]
            foreach register [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input && is_register_clock"] {
                if {[string match fake* [get_property [get_cells -of_objects $register] ref_name]]} {
                    continue
                }
                lassign [pin_xy $register] register_x register_y
                set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
                if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                    set nearest [list $register $distance]
                }
            }
        }
        if {$nearest ne ""} {
            report_stages [format "register %.1f um from it" [lindex $nearest 1]] [lindex $nearest 0]
        }
    }
}

# slacks at each memory, and again with every memory's clock buffer a BUFx12f, in the timer only
# with the released parasitics
proc memory_slacks {memory} {
    set clocks [get_pins -of_objects $memory -filter "lib_pin_name =~ *clk"]
    set inputs [lmap pin [get_pins -of_objects $memory -filter "direction == input"] {
        expr {[string match *clk [get_property $pin lib_pin_name]] ? [continue] : $pin}
    }]
    set slacks [list [tcl::mathfunc::max {*}[lmap pin $clocks { late $pin }]]]
    foreach {side ends} [list min [list -to $inputs] max [list -to $inputs] max [list -from $clocks]] {
        lappend slacks [get_property [lindex [find_timing_paths -path_delay $side {*}$ends -sort_by_slack] 0] slack]
    }
    return $slacks
}

proc report_memories {title} {
    puts "\n$title"
    puts [format "%-52s %9s %9s %9s %9s" memory clock_ps hold_ps setup_in setup_out]
    foreach memory $::memories {
        puts [format "%-52s %9.1f %9.1f %9.1f %9.1f" [get_full_name $memory] {*}[memory_slacks $memory]]
    }
}

report_memories "memories as released"
set memory_buffers [lsort -unique [lmap memory $memories {
    get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex [get_pins -of_objects $memory -filter "lib_pin_name =~ *clk"] 0]] -filter "direction == output"]]
}]]
set released [get_property [get_cells [lindex $memory_buffers 0]] ref_name]
foreach buffer $memory_buffers {
    replace_cell [get_cells $buffer] BUFx12f_ASAP7_75t_L
}
report_memories "memories with $released to BUFx12f_ASAP7_75t_L at their clock pins"
foreach buffer $memory_buffers {
    replace_cell [get_cells $buffer] $released
}

# worst hold path, with its data stages
# a path's points are read before any report, which releases them
puts ""
set path [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0]
set start [get_property $path startpoint]
set end [get_property $path endpoint]
set base [get_property $path slack]
set points [lmap point [get_property $path points] { list [get_property $point pin] [get_property $point arrival] }]
report_checks -path_delay min -from $start -to $end -format full_clock_expanded -fields {input_pin slew cap fanout} -digits 1
puts [format "%-22s %-28s %8s %8s %7s %7s %7s  %s" cell instance cell_ps wire_ps load_ff wire_ff dist_um routed_um]
set previous [get_property [get_pins -of_objects [get_cells -of_objects [lindex $points 0 0]] -filter "lib_pin_name == CLK"] arrival_min_rise]
foreach point $points next [lrange $points 1 end] {
    lassign $point pin arrival
    if {[get_property $pin direction] ne "output" || $next eq ""} {
        set previous $arrival
        continue
    }
    lassign $next next_pin next_arrival
    set net [get_nets -of_objects $pin]
    lassign [net_caps $net] pins_cap wire_cap
    lassign [pin_xy $pin] x y
    lassign [pin_xy $next_pin] next_x next_y
    puts [format "%-22s %-28s %8.1f %8.1f %7.1f %7.1f %7.1f  %s" [get_property [get_cells -of_objects $pin] ref_name] \
        [get_full_name [get_cells -of_objects $pin]] [expr {$arrival - $previous}] [expr {$next_arrival - $arrival}] \
        [expr {$pins_cap + $wire_cap}] $wire_cap [expr {abs($next_x - $x) + abs($next_y - $y)}] [net_length $net]]
    set previous $arrival
}

# the same path with each data cell one threshold slower, in the timer only
set next_threshold {_SL _L _L _R}
foreach point $points {
    set pin [lindex $point 0]
    if {[get_property $pin direction] ne "output"} {
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)(_SL|_L|_R)$} $master -> stem vt] || $vt eq "_R"} {
        puts "threshold: $master ([get_full_name $cell]) has no slower threshold in the flow's libraries"
        continue
    }
    set slower $stem[dict get $next_threshold $vt]
    replace_cell $cell $slower
    set slack [get_property [lindex [find_timing_paths -path_delay min -from $start -to $end] 0] slack]
    puts [format "threshold: %s to %s (%s) gives %.1f ps, %+.1f ps" $master $slower [get_full_name $cell] $slack [expr {$slack - $base}]]
    replace_cell $cell $master
}
