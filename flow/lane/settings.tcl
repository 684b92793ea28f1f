# floorplan
set utilization 0.58
set aspect 2.0
set core_margin 0.54
# die {width height} in um, derived from the frozen netlist (4226.1 um2 of cells, 57.98%);
# with the outline empty, the floorplan derives it anew from the netlist
set outline {122.688 61.020}
# lane width in whole sites and M5 tracks, height in pairs of rows, so that mirrored lanes stay on grid
set width_grid 0.432
set height_grid 0.54
set tap_distance 25

# pins
set pin_layer M5
set pin_size {0.024 0.288}
# rows along the pin edge kept free for the pin escapes
set pin_keepout_rows 2

# power grid
set rail_width 0.018
set m5_strap {-width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7}
set m6_strap {-width 0.288 -spacing 0.096 -pitch 10.8 -offset 5.4}

# placement
# as in synthesis, the smallest cells stay out because their M1 pins are hard to reach, and so do
# flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG*}
set signal_layers M2-M6
set clock_layers M4-M6
set place_density 0.72
# units in the order of the data flow; the scripted ones are placed in slice columns
set unit_order {u_seed u_step u_point u_cordic u_profile u_ring}
set slice_units {u_step u_point u_cordic}
# rows between the bits of a word, by unit
set slice_row_pitch {u_step 1 u_point 1 u_cordic 2}
set slice_gap 0.648
set step_padding 2

# clock tree
# SLVT buffers keep the tree within its 170 ps at the slow corner, where LVT ones took 190 ps
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root BUFx16f_ASAP7_75t_SL
set clock_skew 30
set cts_setup_margin 15
set hold_margin 10

# routing
set route_adjustment 0.25
set groute_setup_margin 5

# fill
# a gap takes the filler of its neighbours' threshold implant
set fill_cells [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]

# scan
# chain: input, output, clock
set scan_chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
    {scan_in[2] scan_out[2] ring_clk}
}
set scan_strip 5.4
