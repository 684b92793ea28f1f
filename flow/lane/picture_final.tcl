source flow/common/libraries.tcl
set out $::env(LANE_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $out/final.def

save_image -width 1600 $out/reports/lane_routed.png

# the clock trees alone, over the cells
set view {}
foreach option {Nets/Signal Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
    lappend view -display_option [list $option false]
}
save_image -width 1600 {*}$view $out/reports/lane_clock.png
