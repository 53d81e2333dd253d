# CLOCK
create_clock -name core_clk -period 8.51 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional mode holds scan enable low, so the clock gates follow their enables and the scan flops take D.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# CONFIGURATION LINK
# Both ends of every link port are registered. The top keeps 5.0 ns for its
# flop and a wire along up to four partitions, and the partition keeps the
# rest of the period from its south-edge pin to its port flop.
set_input_delay {*}$core -max 5.0 [get_ports {cfg_valid cfg_start cfg_addr[*] cfg_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {cfg_valid cfg_start cfg_addr[*] cfg_data[*]}]
set_output_delay {*}$core -max 5.0 [get_ports cfg_credit]
set_output_delay {*}$core -min 0.0 [get_ports cfg_credit]

# LINE LINK
set_input_delay {*}$core -max 5.0 [get_ports line_credit]
set_input_delay {*}$core -min 0.0 [get_ports line_credit]
set_output_delay {*}$core -max 5.0 [get_ports {line_valid line_first line_data[*] line_delay[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {line_valid line_first line_data[*] line_delay[*]}]

# RESET
# The reset comes from the top's synchronizer flop unregistered. The top keeps
# 4.0 ns for that flop and its wire, and the partition's reset tree the rest.
set_input_delay {*}$core -max 4.0 [get_ports core_rst_n]
set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]

# SCAN PORTS
# The chains run straight to the top's pins with 2.0 ns outside the top in
# functional mode, and the top's wire takes another 2.0 ns.
set_input_delay {*}$core -max 4.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]
