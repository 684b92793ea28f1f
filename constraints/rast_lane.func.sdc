# clocks
create_clock -name clk -period 888.9 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 100 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test controls
# sign-off holds scan_en and test_mode low in this mode; the flow leaves them free, because a
# clock gate whose test enable is held constant hides the shift paths behind it from hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# boundary
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# every port is registered at the pin and the top drives or takes it from a register within
# about 60 um, so 30% of the period lies outside the lane
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

set core_inputs [get_ports {eval_valid eval_quad eval_data* lane_x* lane_y* rst_n scan_en test_mode scan_in[0] scan_in[1]}]
set_input_delay {*}$core -max 266.7 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {cov_valid cov* scan_out[0] scan_out[1]}]
set_output_delay {*}$core -max 266.7 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set ring_inputs [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[2]}]
set_input_delay {*}$ring -max 1200 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[2]}]
set_output_delay {*}$ring -max 1200 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# crossings
# the request, the acknowledge and each domain's reset reach the other clock through two-flop
# synchronizers, so one core period bounds the wire into their first stage
set synchronizers [get_pins -hierarchical {*metastable*/D}]
set_max_delay 888.9 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers
# the held address and data are stable while the request is high, and the core reads them two
# synchronizer stages after it rises
set held [get_cells -hierarchical {*write_address* *write_data*}]
set_max_delay 888.9 -ignore_clock_latency -from $held -to [get_clocks clk]
set_false_path -hold -from $held -to [get_clocks clk]
# the straps are tied at the top, and scan_en and test_mode do not change while the ring clock runs
set static [get_ports {lane_x* lane_y* scan_en test_mode}]
set_max_delay 888.9 -ignore_clock_latency -from $static -to [get_clocks ring_clk]
set_false_path -hold -from $static -to [get_clocks ring_clk]
