set_routing_layers -signal $signal_layers -clock $clock_layers

# the top's wires keep to the band: M7 over the lanes carries only the supply straps
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rast_lane"} {
        set box [$inst getBBox]
        set_global_routing_region_adjustment [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]] -layer M7 -adjustment 1.0
    }
}
