set signoff $::env(LEAKAGE_SIGNOFF)
set corner $::env(LEAKAGE_CORNER)
set out $::env(LEAKAGE_OUT)
set started [clock seconds]
proc progress {what} {
    global started
    puts "leakage: $what at [expr {[clock seconds] - $started}] s"
}

# libraries at the corner
suppress_message STA 1212
source flow/lane/corners.tcl
read_corner $corner

# memories and lanes
# the memories have a typical view only, which serves every corner. The memories and the lanes
# drive their outputs through clock-to-output arcs, which the activity propagation does not
# cross. Those outputs and all that they drive would then lose their recorded rates, so copies of
# the views with these arcs made combinational are read instead
set macro_libraries [concat $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib \
    [split $::env(LEAKAGE_MACRO_LIBS)]]
foreach library $macro_libraries {
    set stream [open $library]
    set text [read $stream]
    close $stream
    regsub -all {timing_type\s*:\s*"?rising_edge"?} $text {timing_type : combinational} text
    set copy [file rootname $out].[file tail $library]
    set stream [open $copy w]
    puts -nonewline $stream $text
    close $stream
    read_liberty $copy
}
progress "libraries of $corner read"

# layout and parasitics
read_db $signoff/layout/final.odb
read_spef $signoff/parasitics/$corner.spef
report_parasitic_annotation
progress "layout and parasitics read"

# boundary
# the port drive and load of sign-off's own power run. It defines no clock, so every pin, those
# of the clock tree included, takes the rate that the workload recorded
set_cmd_units -time ns -capacitance pF
source $signoff/power/ports.sdc

# workload activity
# each record holds a pin or port with its transitions per second and its duty. The file ends in
# Tcl that applies them, which is not run here
set activity [dict create]
set records 0
set stream [open $signoff/activity/activity.tcl]
while {[gets $stream line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        if {![string is double -strict $rate] || ![string is double -strict $duty]} {
            error "activity record not understood: $line"
        }
        dict set activity [subst -nocommands -novariables $name] [list $rate $duty]
        incr records
    } elseif {[string match {set "::so::activity(*} $line]} {
        error "activity record not understood: $line"
    }
}
close $stream
if {$records == 0} {
    error "no activity records in $signoff/activity/activity.tcl"
}

# densities are given per nanosecond
proc plain {object} {
    string map {\\ {} / .} [get_full_name $object]
}
set applied 0
foreach port [get_ports *] {
    set name [plain $port]
    if {![dict exists $activity $name]} continue
    if {[get_property $port direction] eq "input"} {
        lassign [dict get $activity $name] rate duty
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
        incr applied
    }
    dict unset activity $name
}
set missing 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd]} continue
        set name [plain $pin]
        if {[$pin net] eq "NULL"} {
            dict unset activity $name
            continue
        }
        if {[dict exists $activity $name]} {
            lassign [dict get $activity $name] rate duty
            set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
            dict unset activity $name
            incr applied
        } else {
            incr missing
            if {$missing <= 10} {
                puts "no activity for [get_full_name $pin]"
            }
        }
    }
}
progress "activity of $applied pins and ports applied from $records records"
if {$missing} {
    error "$missing connected pins have no recorded activity"
}
if {[dict size $activity]} {
    error "[dict size $activity] activity records name no pin or input port, such as [lindex [dict keys $activity] 0]"
}

report_power -digits 6

# every connected pin must have kept its recorded activity through the propagation
set lost 0
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        set origin [lindex [get_property $pin activity] 2]
        if {$origin ne "user"} {
            incr lost
            if {$lost <= 10} {
                puts "activity of [get_full_name $pin] is $origin"
            }
        }
    }
}
if {$lost} {
    error "$lost connected pins lost their recorded activity"
}

# per-instance table
# clock is 1 where an output drives a clock net, and loads are the instances that the outputs drive
set table [open $out.part w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tclock\tloads"
set count 0
foreach inst [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $inst]]
    set power [sta::instance_power $inst [sta::cmd_scene]]
    set clock 0
    set loads {}
    foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
        if {[$net getSigType] eq "CLOCK"} {
            set clock 1
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal] && ![$load isOutputSignal]} {
                lappend loads [string map {\\ {}} [[$load getInst] getName]]
            }
        }
    }
    puts $table [join [list $name [get_property $inst ref_name] {*}$power $clock [join [lsort -unique $loads] " "]] \t]
    incr count
}
close $table
file rename -force $out.part $out
progress "$count instances written to $out"
