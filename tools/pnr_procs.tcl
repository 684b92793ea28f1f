# the router's own commands that the layout scripts need, each behind a proc of the project's own

# a layer range for the given nets, which the routers and repairs keep to as far as they can
proc keep_net_layers {layers nets} {
    set_net_routing -layers $layers $nets
}

# repairs work to the design's limits of slew, load, fanout and timing alone. The router also
# buffers nets that their neighbours may disturb, which no limit of the design asks for; in the
# top's band, between the hardened lanes, that held slews near 71 ps against the 320 ps limit and
# put about 17,000 buffers into the band. The setting is kept in the database.
proc repair_to_limits {} {
    set_signoff_parts -noise_cures 0
}
