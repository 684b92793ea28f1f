source flow/common/libraries.tcl
set out $::env(LANE_DIR)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_def $out/7_place.def

# cells and pins without the grid
set view {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M5 Layers/M6 Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Instances/Physical/Endcap} {
    lappend view -display_option [list $option false]
}
save_image -width 1600 {*}$view $out/reports/lane_placed.png

# registers alone, which shows the slice columns
save_image -width 1600 {*}$view -display_option {Instances/StdCells/Combinational false} $out/reports/lane_registers.png
