# the band's extent, {left bottom right top} in um, from its rows
proc band {block} {
    set boxes [lmap row [$block getRows] { $row getBBox }]
    list [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]] \
        [ord::dbu_to_microns [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

# the registers that take an input port or drive an output port, past buffers and inverters, each
# as {register INSTANCE}, or {logic INSTANCE} where other logic stands between
proc port_registers {term} {
    set net [$term getNet]
    set input [expr {[$term getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 16} {incr depth} {
        if {$input} {
            set ends [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        } else {
            set ends [lmap iterm [list [$net getFirstOutput]] { expr {$iterm ne "NULL" ? $iterm : [continue]} }]
        }
        set found {}
        foreach iterm $ends {
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend found [list register $inst]
            } elseif {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                lappend found [list buffer $inst]
            } else {
                lappend found [list logic $inst]
            }
        }
        if {[llength $found] != 1 || [lindex $found 0 0] ne "buffer"} {
            return $found
        }
        set buffer [lindex $found 0 1]
        foreach iterm [$buffer getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isOutputSignal] == $input} {
                set net [$iterm getNet]
            }
        }
    }
    return {}
}

# the ports that are registered at their pins
proc registered_port {name} {
    expr {[regexp {^(seg_|pix_|ring_in_|ring_out_)} $name] && $name ne "pix_ready"}
}
