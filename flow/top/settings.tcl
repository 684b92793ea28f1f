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

# clock trunks
# a trunk segment of 200 um of M6 with a BUFx16f SLVT takes 54 ps at SS with the late derate, 27 ps
# for 100 um; LVT takes 32 ps for 100 um and the plan's 100 um steps 36 ps
set trunk_buffers {clk BUFx16f_ASAP7_75t_SL ring_clk BUFx12f_ASAP7_75t_SL}
set trunk_step 200.0
# the ring clock's buffers stand a few rows south of the core clock's, so the two trunks stay apart
set trunk_offsets {clk 0.0 ring_clk -4.32}
# the kit's width table has no double width on M6 and M7, so the trunks take its next width, 0.16 um
set trunk_width 0.16

# clock tree below the trunks
set tree_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L}
set tree_root BUFx16f_ASAP7_75t_L
set tree_skew 30
# taps of one clock are balanced to within half a delay buffer of the latest; a BUFx2 LVT ahead of a
# tap adds about 24 ps at SS
set tap_delay_cell BUFx2_ASAP7_75t_L
set tap_step 24.0
set tap_rounds 10
# a memory's clock pins take 25 fF each
set memory_clock_cell BUFx6f_ASAP7_75t_L

# timing repair
set setup_margin 15
# the flow's estimates read hold about 7 ps better than sign-off's extraction at the fast corner;
# the memories' own 50 ps of hold comes from their tables on top
set hold_margin 15

# routing
set route_adjustment 0.2

# fill
# one filler of each threshold, since the fillers carry their implant layers
set fill_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
