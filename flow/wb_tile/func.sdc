source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan_en is static and low in functional operation. The flow reads this file with scan_en free, so that shift paths get hold repair.
if {![info exists ::scan_en_free]} {
    set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads. The timing views are written without the driver, because write_timing_model
# would count its delay into every arc of the view.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

set outside [at_mean_arrival clk]

# Rows come from the top's L2 register, which needs 60% of the period to reach the north edge.
# Their hold is met at the top, against the tile's timing view, on the rows that reach the edge
# sooner than this minimum. A minimum of the register's clock-to-output alone had the tile pad
# every row input with about 40 ps of buffers at FF, which cost the long rows over 100 ps at SS.
set row_inputs [get_ports {row_valid row_data[*] row_image[*] row_band[*] row_column[*]}]
set_input_delay {*}$outside -max 565 $row_inputs
set_input_delay {*}$outside -min 80 $row_inputs

# reset, geometry and tile number from the top's registers and ties
set control_inputs [get_ports {rst_n tile_index[*] stripe_height[*]}]
set_input_delay {*}$outside -max 565 $control_inputs
set_input_delay {*}$outside -min 25 $control_inputs

# releases and idle to the top's first return register
set return_outputs [get_ports {release_valid release_band[*] idle}]
set_output_delay {*}$outside -max 565 $return_outputs
set_output_delay {*}$outside -min 0 $return_outputs

# Window port to the MAC array, across the block's south edge. The top's budgets are 330 ps out
# and 375 ps in, and its port buffer and wire take 60 ps of each.
set window_outputs [get_ports {win_valid win_data[*]}]
set_output_delay {*}$outside -max 390 $window_outputs
set_output_delay {*}$outside -min 0 $window_outputs
set_input_delay {*}$outside -max 435 [get_ports win_ready]
set_input_delay {*}$outside -min 0 [get_ports win_ready]

# scan ports, as the top's other ports less its buffers and up to 60 um of wire
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 530 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 530 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
