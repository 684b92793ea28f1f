# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.65

# scan
# chain: input, output, clock; each core chain runs through the lanes 4c to 4c + 3 and each ring
# chain through one row of lanes, and the top's own registers of that clock go ahead of the lanes.
# Chains of one clock take the registers in bands from west to east in the order below, which
# matches the columns of their lanes: 0 (north, columns 0 to 3), 3 (south, 3 to 0), 1 (north, 4 to
# 7), 2 (south, 7 to 4)
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[3] scan_out[3] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] clk}
    {scan_in[4] scan_out[4] ring_clk}
    {scan_in[5] scan_out[5] ring_clk}
}
# width of the columns in which a chain runs up and down the band
set scan_strip 10.8
