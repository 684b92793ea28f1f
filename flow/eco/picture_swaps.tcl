read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_def $::env(PICTURE_DEF)

# the swapped cells highlighted over the routed lane, by their threshold after the swap
proc pictures {} {
    set source [open $::env(PICTURE_SWAPS)]
    gets $source
    set count 0
    while {[gets $source line] >= 0} {
        lassign [split $line \t] name start end
        set group [expr {[string match *_R $end] ? 0 : 1}]
        select -type Inst -name $name -highlight $group
        incr count
    }
    close $source
    puts "picture: $count swapped cells highlighted"
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.12 $::env(PICTURE_OUT)
}
gui::show pictures false
