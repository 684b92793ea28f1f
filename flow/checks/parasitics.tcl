set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [split $::env(CHECK_MACRO_LEFS)] {
    read_lef $lef
}

# slow corner cells; the wire estimate does not depend on the corner
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
foreach lib [split $::env(CHECK_MACRO_LIBS)] {
    read_liberty $lib
}

read_def $::env(CHECK_DEF)
source $platform/setRC.tcl

# taps and fill carry no signal, so they stay out of the netlist
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)

# a routed layout is extracted with the kit's rules, a placed one estimated from its placement
if {$::env(CHECK_ROUTED)} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
} else {
    estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
}
