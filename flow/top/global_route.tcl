source flow/top/settings.tcl
source flow/top/corners.tcl
set out $::env(TOP_DIR)
read_db $out/8_repair.odb
source $platform/setRC.tcl
source flow/top/layers.tcl
source flow/top/report.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# routes; the router stops on overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $out/reports/groute_congestion.rpt

# repair on the routed wires
global_route -start_incremental
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# port buffers
# repair can move logic onto an input port's net, ahead of the buffer that buffer_ports put there
# (a NOR2 took pix_ready directly); each such load goes back behind a buffer of its own at the pin
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$term getIoType] ne "INPUT" || $net eq "NULL"} {
        continue
    }
    set logic [lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
    }]
    if {![llength $logic]} {
        continue
    }
    set name [regsub -all {[][]} [$term getName] _]
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [$box xCenter] [$box yCenter]
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $logic {
        $iterm disconnect
        $iterm connect $buffered
    }
    puts "port [$term getName]: [llength $logic] loads moved behind port_buffer_$name"
}
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/groute_congestion.rpt

estimate_parasitics -global_routing
report_stage groute
write_db $out/9_groute.odb
