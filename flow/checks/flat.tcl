set platform $::env(PLATFORM_DIR)
set out $::env(FLAT_OUT)
set mode $::env(FLAT_MODE)
set started [clock seconds]
proc progress {what} {
    global started
    puts "flat: $what at [expr {[clock seconds] - $started}] s"
}

# one corner to a session
# with several corners loaded, a corner's parasitics from more than one file did not reach its timing
lassign $::env(FLAT_CORNER) corner tag top_spef lane_spef
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]
    }
}
# the memories have a typical view only, which serves every corner
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
progress "libraries of $corner read"

# flat netlist
read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rast_top
set lane_cells [get_cells -filter "ref_name == rast_lane" *]
set lanes [lsort -dictionary [lmap cell $lane_cells { get_full_name $cell }]]
if {[llength $lanes] != $::env(FLAT_LANES)} {
    error "the top holds [llength $lanes] lane instances, not $::env(FLAT_LANES)"
}
progress "linked, [llength $lanes] lanes"

# parasitics
read_spef $top_spef
foreach lane $lanes {
    read_spef -path $lane $lane_spef
}
progress "parasitics read"

# constraints
# the mode's own case analysis applies, as in sign-off; ports are left out below, so their budgets
# count from the ideal edge here
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/rast_top.$mode.sdc
set_propagated_clock [all_clocks]

# ports
# a port's budget counts from the mean clock arrival of one level, which sign-off judges there; here
# every path starts and ends at a register or memory, across the hierarchy
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set data_inputs [lmap port [all_inputs] { expr {[get_full_name $port] in $clock_ports ? [continue] : $port} }]
set_false_path -from $data_inputs
set_false_path -to [all_outputs]
progress "constraints read"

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
puts $table "corner\tdrivers\tunannotated_loaded\texample"
puts $table [format "%s\t%d\t%d\t%s" $corner $drivers [llength $loaded] [lindex $loaded 0]]
close $table
progress "annotation checked"

# clock sinks
# the registers' clock pins, lanes included, and the memories' clock pins; latency is the arrival
# of the rising edge at the pin less the edge's own time
sta::worst_slack -max
progress "timing updated"
set sinks [all_registers -edge_triggered -clock_pins]
foreach memory [get_cells -filter "ref_name =~ fake*" *] {
    lappend sinks {*}[get_pins -of_objects $memory -filter "direction == input && name == clk"]
}
set table [open $out/sinks.tsv w]
set unclocked [open $out/unclocked.txt w]
puts $table "corner\tclock\tside\tpin\tlatency_ps"
foreach pin $sinks {
    set name [get_full_name $pin]
    set found 0
    foreach vertex [$pin vertices] {
        foreach side {max min} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} continue
                set edge [[sta::find_clock $clock] time rise]
                puts $table [format "%s\t%s\t%s\t%s\t%.3f" $corner $clock $side $name [sta::time_sta_ui [expr {[$path arrival] - $edge}]]]
                set found 1
            }
            $paths finish
        }
    }
    if {!$found} {
        puts $unclocked $name
    }
}
close $table
close $unclocked
progress "[llength $sinks] clock sinks written"

# slack
set summary [open $out/slack.tsv w]
puts $summary "corner\tcheck\twns_ps\ttns_ps"
foreach {check side} {setup max hold min} {
    puts $summary [format "%s\t%s\t%.1f\t%.1f" $corner $check [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
close $summary
progress "slack written"

# paths
# the corners that the timing check reads report the worst paths through the lanes' pins
if {$::env(FLAT_PATHS)} {
    set boundary [get_pins -of_objects $lane_cells]
    foreach side {max min} {
        report_checks -path_delay $side -through $boundary -group_path_count 5 -digits 1 -fields {slew cap fanout} \
            > $out/boundary.$side.txt
    }
    progress "paths written"
}
puts "flat: done"
