source $::env(DESIGN_SETTINGS)
source $::env(DESIGN_LIBRARIES)
read_db $::env(DESIGN_IN)
read_sdc $::env(DESIGN_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the clock port that reaches a register, through clock gates, buffers and inverters
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [lindex [lmap iterm [$driver getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
        }
        set net [$input getNet]
    }
    error "no clock port reaches [$inst getName]"
}

# the clocks of the registers that reach a register's D pin through logic alone
proc source_clocks {flop} {
    global clock_of
    set found {}
    set seen [dict create]
    set nets [list [[$flop findITerm D] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            if {[dict exists $clock_of $driver]} {
                lappend found [dict get $clock_of $driver]
                continue
            }
            foreach input [$driver getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    lsort -unique $found
}

# registers by clock
set clock_of [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set clock_of $inst [clock_port $inst]
    }
}

proc pin_x {port} {
    global block
    [[lindex [[$block findBTerm $port] getBPins] 0] getBBox] xCenter
}

# chains of one clock share its registers by x, west to east in the order of their pins
set chains [lsort -integer -index 3 [lmap chain $scan_chains { linsert $chain end [pin_x [lindex $chain 0]] }]]
set members [dict create]
foreach clock [lsort -unique [lmap chain $chains { lindex $chain 2 }]] {
    set own [lsearch -all -inline -index 2 $chains $clock]
    set registers [dict keys [dict filter $clock_of value $clock]]
    set registers [lsort -integer -index 1 [lmap flop $registers { list $flop [lindex [$flop getLocation] 0] }]]
    set share [expr {double([llength $registers]) / [llength $own]}]
    for {set i 0} {$i < [llength $own]} {incr i} {
        set first [expr {round($i * $share)}]
        set last [expr {round(($i + 1) * $share) - 1}]
        dict set members [lindex $own $i 0] [lmap entry [lrange $registers $first $last] { lindex $entry 0 }]
    }
}

# order by location
# a chain leaves its pins along strips that run away from them, up and down in turn, and comes
# back to them along the bottom band, so both of its ends lie near the pin edge
set report [open $::env(DESIGN_REPORTS)/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock\tx_um\ty_um"
foreach chain $chains {
    lassign $chain scan_in scan_out clock pin
    set registers [dict get $members $scan_in]
    set xs [lmap flop $registers { lindex [$flop getLocation] 0 }]
    set ys [lmap flop $registers { lindex [$flop getLocation] 1 }]
    set west [tcl::mathfunc::min {*}$xs]
    set east [tcl::mathfunc::max {*}$xs]
    set outward [expr {abs($pin - $west) < abs($pin - $east) ? 1 : -1}]
    set start [expr {$outward > 0 ? $west : $east}]
    set band [expr {[tcl::mathfunc::min {*}$ys] + $scan_strip * $dbu}]
    set strip [expr {$scan_strip * $dbu}]
    set keyed {}
    foreach flop $registers x $xs y $ys {
        set away [expr {$outward * ($x - $start)}]
        if {$y < $band} {
            lappend keyed [list 1 [expr {-$away}] 0 $flop]
        } else {
            set column [expr {int($away / $strip)}]
            lappend keyed [list 0 $column [expr {$column % 2 ? -$y : $y}] $flop]
        }
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] { lindex $entry 3 }]

    # no chain ends on a register that takes data from another clock, such as a synchronizer's
    # first stage, since the scan output would carry its metastable value
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
        if {[lsearch -not -inline [source_clocks [lindex $order $last]] $clock] eq ""} break
    }
    set order [concat [lrange $order 0 $last-1] [lrange $order $last+1 end] [list [lindex $order $last]]]

    # at the top, the lanes carry each chain from the scan input to the net that drives the scan
    # output, as the RTL wires them; the top's registers go behind the last lane, between that net
    # and the scan output, so that every lane pin keeps the driver that the RTL gives it
    set in_net [[$block findBTerm $scan_in] getNet]
    set out_term [$block findBTerm $scan_out]
    set old_net [$out_term getNet]
    set blocks [lmap iterm [$in_net getITerms] { expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]} }]
    $out_term disconnect
    if {[llength $blocks]} {
        # the net keeps the port's name otherwise, which the netlist would then give two nets
        $old_net rename [regsub {\[(\d+)\]} $scan_out {_\1}]_lanes
        set previous $old_net
    } else {
        # the feed-through that stands in for the chain goes
        if {$old_net ne $in_net && ![llength [$old_net getBTerms]]} {
            if {![llength [lmap iterm [$old_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
                foreach iterm [$old_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $old_net
            }
        }
        set previous $in_net
    }

    set position 0
    foreach flop $order {
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
        lassign [$flop getLocation] x y
        puts $report [format "%s\t%d\t%s\t%s\t%.3f\t%.3f" $scan_in [incr position] [$flop getName] $clock \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    $out_term connect $previous
    puts "$scan_in to $scan_out: [llength $order] registers of $clock"
}
close $report

set unchained [expr {[dict size $clock_of] - [tcl::mathop::+ {*}[lmap {chain flops} $members { llength $flops }]]}]
if {$unchained} {
    error "$unchained registers are on no chain"
}

write_db $::env(DESIGN_OUT)
