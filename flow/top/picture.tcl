read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# placement, the M7 and M8 straps over the lanes, and the routing demand that placement implies
proc pictures {} {
    set out $::env(PICTURE_DIR)
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Layers/*" visible true
    save_image -resolution 0.25 $out/placement.png

    gui::set_display_controls "*" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    gui::set_display_controls "Heat Maps/*" visible false
    gui::set_display_controls "Misc/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach layer {M7 M8} {
        gui::set_display_controls "Layers/$layer" visible true
    }
    save_image -resolution 0.25 $out/grid.png

    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    save_image -resolution 0.25 $out/congestion.png
}
gui::show pictures false
