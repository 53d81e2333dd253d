# CLOCK
# One scan clock drives both clock pins, so the two domains shift as one.
create_clock -name scan_clk -period 40.0 [get_ports {core_clk link_clk}]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift mode holds test mode high, so the reset pins pass straight through their synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift mode holds scan enable high, so every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# SCAN PORTS
set_input_delay {*}$scan -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# RESET PINS
set_input_delay {*}$scan -max 16.0 [get_ports {core_rst_n link_rst_n}]
set_input_delay {*}$scan -min 0.0 [get_ports {core_rst_n link_rst_n}]

# FUNCTIONAL PORTS
set_input_delay {*}$scan -max 16.0 [get_ports {link_valid link_last link_data[*] reply_ready}]
set_input_delay {*}$scan -min 0.0 [get_ports {link_valid link_last link_data[*] reply_ready}]
set_output_delay {*}$scan -max 16.0 [get_ports {link_ready reply_valid reply_last reply_data[*] echo_valid echo_start echo_mark echo_data[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {link_ready reply_valid reply_last reply_data[*] echo_valid echo_start echo_mark echo_data[*]}]
