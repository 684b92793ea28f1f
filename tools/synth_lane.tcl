set out $::env(LANE_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(TOOL_THREADS)

# slow corner, three thresholds
set libs {}
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        lappend libs $platform/lib/NLDM/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty {*}$libs
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
flow_source $platform/setRC.tcl

# cells
# scan flops come in after the floorplan, so synthesis maps to plain QN flops; DFFHQx4 has no
# scan twin, and the only clock gates are the ICGx1 cells that the RTL instantiates, which stay
# as placed since no clock gating is inferred
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}
set_tie_cells -per_port

# registers
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# hierarchy
# logic is optimised across the units but keeps their names, which placement and the checks go by
set_keep_hierarchy -all -across

read_rtl -top rast_lane -ignore_assertions {*}$::env(LANE_RTL)
read_sdc -read_dir /opt/signoff $::env(LANE_SDC)

# thresholds and margin
# SLVT cells count a fifth larger than their twins, which keeps their share well under the 32%
# limit after placement has sized cells up; a further 5% late derate leaves room for the layout
set_layout_estimate -figures {derate 0.05 leak_price 0.2}

# the inner stages guide the equivalence check and leave the netlist as it is; without them the
# proof of the placed lane stays open past 14 minutes
synthesize -effort high -stages $out/1_synth_stages
write_netlist -flat -paths $out/1_synth.v
report_results > $out/reports/synth_results.txt
report_cell_usage > $out/reports/synth_cells.txt
report_checks -path_count 20 > $out/reports/synth_paths.txt
write_register_record $out/reports/synth_registers.tsv
