read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(PLATFORM_DIR)/lef/fakeram_256x128.lef
read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
read_lef $::env(LANE_LEF)
read_def $::env(PICTURE_DEF)

# the ECO's cells highlighted over the routed top, whole and around the band's middle
proc pictures {} {
    set out $::env(PICTURE_DIR)
    set source [open $::env(PICTURE_CELLS)]
    set names [split [string trim [read $source]] \n]
    close $source
    puts "picture: [llength $names] cells highlighted"
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    foreach name $names {
        select -type Inst -name $name -highlight 0
    }
    save_image -resolution 0.25 $out/eco1.png
    save_image -area {30 40 480 150} -resolution 0.1 $out/eco1_band.png
}
gui::show pictures false
