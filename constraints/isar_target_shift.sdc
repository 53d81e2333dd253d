# CLOCK
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Shift mode holds scan enable high, so every scan flop takes its chain input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# SCAN PORTS
# The top gives 16.0 ns outside its pins and keeps 4.0 ns for its own wire to the partition.
set_input_delay {*}$scan -max 20.0 [get_ports {scan_in[*]}]
set_input_delay {*}$scan -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$scan -max 20.0 [get_ports {scan_out[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {scan_out[*]}]

# RESET
# In test mode the top passes its reset pin straight through, with the same budget as a scan port.
set_input_delay {*}$scan -max 20.0 [get_ports core_rst_n]
set_input_delay {*}$scan -min 0.0 [get_ports core_rst_n]

# CONFIGURATION AND LINE LINKS
# The split between the top's and the partition's wire is the functional one.
set_input_delay {*}$scan -max 5.0 [get_ports {cfg_valid cfg_start cfg_addr[*] cfg_data[*] line_credit}]
set_input_delay {*}$scan -min 0.0 [get_ports {cfg_valid cfg_start cfg_addr[*] cfg_data[*] line_credit}]
set_output_delay {*}$scan -max 5.0 [get_ports {cfg_credit line_valid line_first line_data[*] line_delay[*]}]
set_output_delay {*}$scan -min 0.0 [get_ports {cfg_credit line_valid line_first line_data[*] line_delay[*]}]
