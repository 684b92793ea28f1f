set out $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOOL_THREADS)

# slow corner, three thresholds, then the memories and the lane's view, since the first library
# sets the units
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
lappend libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib
if {[info exists ::env(LANE_LIB)] && [file exists $::env(LANE_LIB)]} {
    lappend libs $::env(LANE_LIB)
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# cells
# as in the lane: plain QN flops that have scan twins, and only the instantiated clock gates
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set_tie_cells -per_port

# registers
# the broadcast and reset copies for each half and lane pair are equal registers on purpose
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# the lane is hardened apart and stays an instance
read_rtl -top rast_top -blackbox rast_lane {*}$::env(TOP_RTL)
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]

set_layout_estimate -figures {derate 0.05 leak_price 0.2}

synthesize -effort high
write_netlist $out/synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_register_record $out/reports/synth_registers.tsv
