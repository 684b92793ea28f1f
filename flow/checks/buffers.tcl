set out $::env(BUFFERS_OUT)
foreach file [list $::env(BUFFERS_DB) $::env(BUFFERS_NETLIST)] {
    if {![file exists $file]} {
        error "no $file"
    }
}

# instance names of the synthesized netlist
set stream [open $::env(BUFFERS_NETLIST)]
while {[gets $stream line] >= 0} {
    if {[regexp {^\s+[A-Za-z]\S*\s+\\?(\S+)\s+\($} $line -> name]} {
        set synthesized($name) 1
    }
}
close $stream
if {[array size synthesized] == 0} {
    error "no instance found in $::env(BUFFERS_NETLIST)"
}

read_db $::env(BUFFERS_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# inserted buffers and inverters
# the tree's own cells are those on clock nets and the named cells of the trunks. The netlist's own
# inverters, most of them behind the scan flops' QN, are passed through but not counted.
set inserted_count 0
set matched 0
set lane_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set original [info exists synthesized([string map {\\ {}} $name])]
    incr matched $original
    if {$master eq "rast_lane"} {
        lappend lane_names $name
    }
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
        continue
    }
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    set net [$output getNet]
    if {$original} {
        set passed($name) $output
        continue
    }
    if {[regexp {^(clkbuf|clkload|delaybuf|(ring_)?clk_(trunk|split|column|memory))} $name]
        || ($net ne "NULL" && [$net getSigType] eq "CLOCK")} {
        set clock_tree($name) 1
        continue
    }
    set inserted($name) $output
    incr inserted_count
}
if {[llength $lane_names] != 16} {
    error "[llength $lane_names] lane instances, not 16"
}
# repair rebuilds a few cones of logic, so a small share of the netlist's cells is gone
if {$matched < 0.9 * [array size synthesized]} {
    error "only $matched of the [array size synthesized] cells of $::env(BUFFERS_NETLIST) are in the database"
}

proc pin_center {term} {
    global dbu
    if {[string match *dbITerm* $term]} {
        set box [$term getBBox]
    } else {
        set box [[lindex [$term getBPins] 0] getBBox]
    }
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# {inst master pin} of a terminal; a port is {port - NAME}
proc describe {term} {
    if {[string match *dbITerm* $term]} {
        set inst [$term getInst]
        return [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] [[$term getMTerm] getName]]
    }
    list port - [$term getName]
}

proc unit {name} {
    if {[regexp {^(u_back\.u_[a-z_]+|u_[a-z_]+|g_segment_list)} $name -> unit]} {
        return $unit
    }
    return ""
}

# unit of the first named instance that a logic cell feeds
proc unit_ahead {inst_name} {
    global block unit_found
    if {[info exists unit_found($inst_name)]} {
        return $unit_found($inst_name)
    }
    set found ""
    set insts [lmap inst [list [$block findInst $inst_name]] { expr {$inst eq "NULL" ? [continue] : $inst} }]
    for {set i 0} {$i < [llength $insts] && $i < 2000 && $found eq ""} {incr i} {
        foreach iterm [[lindex $insts $i] getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set found [unit [string map {\\ {}} [[$load getInst] getName]]]
                    if {$found ne ""} {
                        break
                    }
                    lappend insts [$load getInst]
                }
            }
        }
    }
    set unit_found($inst_name) $found
}

proc memory_use {name} {
    if {[string match *color_buffer* $name]} {
        return "color buffer"
    } elseif {[string match *accum* $name]} {
        return accumulator
    }
    return "segment list"
}

# class of a signal from its original driver and loads, each {inst master pin}
proc classify {driver loads} {
    lassign $driver inst master pin
    set lane_pins {}
    set memory_inputs {}
    set clock_loads 0
    set scan_loads 0
    set ports {}
    foreach load $loads {
        lassign $load load_inst load_master load_pin
        if {$load_inst eq "port"} {
            lappend ports $load_pin
            if {[string match scan_out* $load_pin]} {
                incr scan_loads
            }
        } elseif {$load_master eq "rast_lane"} {
            lappend lane_pins $load_pin
            if {$load_pin in {clk ring_clk}} {
                incr clock_loads
            } elseif {[regexp {^(scan_in|scan_en|test_mode)} $load_pin]} {
                incr scan_loads
            }
        } elseif {[string match fake* $load_master]} {
            if {$load_pin eq "clk"} {
                incr clock_loads
            } else {
                lappend memory_inputs [memory_use $load_inst]
            }
        } elseif {$load_pin in {CLK}} {
            incr clock_loads
        } elseif {$load_pin in {SI SE}} {
            incr scan_loads
        }
    }
    set count [llength $loads]

    if {($inst eq "port" && $pin in {clk ring_clk}) || [string match ICG* $master] || [info exists ::clock_tree($inst)]
        || $clock_loads} {
        return {clock {}}
    }
    if {($inst eq "port" && [regexp {^(scan_|test_mode)} $pin]) || ($count && $scan_loads == $count)} {
        return {scan {}}
    }
    if {($inst eq "port" && $pin in {rst_n ring_rst_n}) || [string match u_reset.* $inst]
        || ($count && [llength [lsearch -all -regexp $lane_pins {^(ring_)?rst_n$}]] == $count)} {
        return {reset {}}
    }
    if {[regexp {^u_broadcast\.(launch|half|eval)_} $inst -> stage]} {
        return [list broadcast [dict get {launch "launch to half" half "half to pair" eval "pair to lane"} $stage]]
    }
    foreach {stage detail} {launch "dispatch to launch" half "launch to half" eval "half to pair"} {
        if {[lsearch -regexp [lmap load $loads { expr {[lindex $load 2] in {SI SE} ? [continue] : [lindex $load 0]} }] "^u_broadcast\\.${stage}_"] >= 0} {
            return [list broadcast $detail]
        }
    }
    if {$master eq "rast_lane" && [regexp {^cov} $pin]} {
        return {coverage "lane to collector"}
    }
    if {[regexp {^u_collect\.(return_cov|acc_cov)} $inst]} {
        return {coverage "collector to accumulator"}
    }
    if {[string match fake* $master]} {
        return [list sram "[memory_use $inst] read"]
    }
    if {[llength $memory_inputs]} {
        return [list sram "[lindex [lsort -unique $memory_inputs] 0] write"]
    }
    if {$inst eq "port"} {
        return [list ports [regsub {\[.*$} $pin {}]]
    }
    if {[llength $ports]} {
        return [list ports [regsub {\[.*$} [lindex $ports 0] {}]]
    }
    if {($master eq "rast_lane" && [string match ring_* $pin]) || [lsearch -regexp $lane_pins {^ring_in}] >= 0} {
        return {ring "lane links"}
    }
    if {[string match u_ring.* $inst]} {
        return {ring "ring node"}
    }
    if {[string match TIE* $master]} {
        return [list ties [expr {[llength $lane_pins] ? "lane straps" : "logic"}]]
    }
    set owner [unit $inst]
    if {$owner eq "" && $inst ne "port"} {
        set owner [unit_ahead $inst]
    }
    list other $owner
}

# wire of a net by layer, um
proc wire_layers {net} {
    global dbu
    set lengths {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    dict map {layer length} $lengths { expr {$length / double($dbu)} }
}

# every net that no inserted buffer drives roots a tree: the buffers below it and the original loads
# at its leaves
set buffer_table [open $out.buffers.tsv w]
set tree_table [open $out.trees.tsv w]
set sink_table [open $out.sinks.tsv w]
puts $buffer_table "name\tmaster\tkind\tarea_um2\tx_um\ty_um\tclass\tdetail\troot_net"
puts $tree_table "root_net\tdriver\tclass\tdetail\tloads\tbuffers\tbuffer_area_um2\tnets\trouted_nets\twire_um\tlayers\tdriver_x_um\tdriver_y_um\tload_x_um\tload_y_um\tload_box_um"
puts $sink_table "root_net\tclass\tdetail\tload\tdistance_um"
set traced 0
foreach root [$block getNets] {
    if {[$root getSigType] in {POWER GROUND}} {
        continue
    }
    set driver [$root getFirstOutput]
    if {$driver ne "NULL" && ([info exists inserted([[$driver getInst] getName])] || [info exists passed([[$driver getInst] getName])])} {
        continue
    }
    if {$driver eq "NULL"} {
        set driver [lindex [lmap bterm [$root getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]} }] 0]
        if {$driver eq ""} {
            continue
        }
    }

    set nets [list $root]
    set buffers {}
    set loads {}
    for {set i 0} {$i < [llength $nets]} {incr i} {
        set net [lindex $nets $i]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set name [[$iterm getInst] getName]
            if {[info exists inserted($name)] || [info exists passed($name)]} {
                if {[info exists inserted($name)]} {
                    lappend buffers [$iterm getInst]
                    set next [$inserted($name) getNet]
                } else {
                    set next [$passed($name) getNet]
                }
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            } else {
                lappend loads $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend loads $bterm
            }
        }
    }
    if {![llength $loads]} {
        if {[llength $buffers]} {
            error "buffers below [$root getName] reach no load"
        }
        continue
    }
    lassign [classify [describe $driver] [lmap load $loads { describe $load }]] class detail
    incr traced [llength $buffers]
    foreach net $nets {
        set net_class([$net getName]) [list $class $detail [$root getName]]
    }

    set area 0.0
    foreach inst $buffers {
        set master [$inst getMaster]
        set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        set area [expr {$area + $cell_area}]
        set name [$inst getName]
        if {![regexp {^([a-z_]+?)_?[0-9]+$} $name -> kind]} {
            regexp {^[a-z]+(_[a-z]+)?} $name kind
        }
        lassign [$inst getLocation] x y
        puts $buffer_table [format "%s\t%s\t%s\t%.4f\t%.3f\t%.3f\t%s\t%s\t%s" $name [$master getName] $kind $cell_area \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $class $detail [$root getName]]
    }

    set layers {}
    set routed 0
    foreach net $nets {
        set lengths [wire_layers $net]
        if {[dict size $lengths]} {
            incr routed
        }
        dict for {layer length} $lengths {
            dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length}]
        }
    }
    # centroid and box of the loads, scan inputs aside where others exist
    lassign [pin_center $driver] x0 y0
    set places {}
    foreach load $loads {
        set place [pin_center $load]
        lappend places $place
        lassign $place x1 y1
        puts $sink_table [format "%s\t%s\t%s\t%s\t%.2f" [$root getName] $class $detail [join [describe $load] /] \
            [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    }
    set functional [lmap load $loads place $places { expr {[lindex [describe $load] 2] in {SI SE} ? [continue] : $place} }]
    if {![llength $functional]} {
        set functional $places
    }
    set xs [lmap place $functional { lindex $place 0 }]
    set ys [lmap place $functional { lindex $place 1 }]
    set center [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]

    set wire [tcl::mathop::+ 0.0 {*}[dict values $layers]]
    puts $tree_table [format "%s\t%s\t%s\t%s\t%d\t%d\t%.4f\t%d\t%d\t%.2f\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%s" [$root getName] \
        [join [describe $driver] /] $class $detail [llength $loads] [llength $buffers] $area [llength $nets] $routed $wire \
        [join [lmap {layer length} [lsort -stride 2 -index 0 $layers] { format %s=%.2f $layer $length }] ,] \
        $x0 $y0 {*}$center [join [lmap value $box { format %.2f $value }] ,]]
}
close $buffer_table
close $tree_table
close $sink_table

# every inserted buffer lies under exactly one root, or a loop or an undriven chain hides some
if {$traced != $inserted_count} {
    error "traced $traced of $inserted_count inserted buffers"
}
puts "inserted buffers and inverters: $inserted_count, clock tree cells: [array size clock_tree]"
