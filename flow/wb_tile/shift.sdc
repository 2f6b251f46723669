source /opt/signoff/sdc.tcl

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is held high for the whole shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# every port at 3 ns, as the tester drives and strobes them
set tester_inputs [get_ports {win_ready scan_in[*]}]
set_input_delay {*}$outside -max 3000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs

# Rows, reset and geometry come from the top's scan registers on the same shift clock, so the minimums
# are those of the function mode.
set top_inputs [get_ports {rst_n tile_index[*] stripe_height[*]}]
set_input_delay {*}$outside -max 3000 $top_inputs
set_input_delay {*}$outside -min 25 $top_inputs
set row_inputs [get_ports {row_valid row_data[*] row_image[*] row_band[*] row_column[*]}]
set_input_delay {*}$outside -max 3000 $row_inputs
set_input_delay {*}$outside -min 80 $row_inputs
set_output_delay {*}$outside -max 3000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
