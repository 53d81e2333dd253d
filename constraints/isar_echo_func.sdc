# CLOCKS
create_clock -name core_clk -period 8.51 [get_ports core_clk]
create_clock -name link_clk -period 16.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.25 [get_clocks {core_clk link_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk link_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
# Functional mode holds test mode and scan enable low, so every reset comes from its synchronizer and the scan flops take D.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link [at_mean_arrival link_clk]

# DESCRIPTOR LINK
set_input_delay {*}$link -max 6.4 [get_ports {link_valid link_last link_data[*]}]
set_input_delay {*}$link -min 0.0 [get_ports {link_valid link_last link_data[*]}]
set_output_delay {*}$link -max 8.0 [get_ports link_ready]
set_output_delay {*}$link -min 0.0 [get_ports link_ready]

# REPLY LINK
set_input_delay {*}$link -max 6.4 [get_ports reply_ready]
set_input_delay {*}$link -min 0.0 [get_ports reply_ready]
set_output_delay {*}$link -max 8.0 [get_ports {reply_valid reply_last reply_data[*]}]
set_output_delay {*}$link -min 0.0 [get_ports {reply_valid reply_last reply_data[*]}]

# ECHO
set_output_delay {*}$core -max 3.8 [get_ports {echo_valid echo_start echo_mark echo_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {echo_valid echo_start echo_mark echo_data[*]}]

# SCAN PORTS
# Bits 0 to 30 are core chains (the partitions' and the top's) and bit 31 the
# link chain. The partitions take 4.0 ns at their pins, so 2.0 ns are left outside.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 31} {incr bit} {
    lappend core_scan_in scan_in[$bit]
    lappend core_scan_out scan_out[$bit]
}
set_input_delay {*}$core -max 2.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$link -max 2.0 [get_ports {scan_in[31]}]
set_input_delay {*}$link -min 0.0 [get_ports {scan_in[31]}]
set_output_delay {*}$link -max 2.0 [get_ports {scan_out[31]}]
set_output_delay {*}$link -min 0.0 [get_ports {scan_out[31]}]

# RESET PINS
# Both reset pins are asynchronous. Each reaches the clear pins of its own
# domain's synchronizers and the first stage of the other domain's side
# reset synchronizer. Their bound keeps the assertion inside one core period.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n link_rst_n}]
# The synchronizers retime the release, so there is no hold relation to the pins.
set_false_path -hold -from [get_ports {core_rst_n link_rst_n}]

# LINK FIFO CROSSING
# The write pointer is Gray coded. Its bound keeps the skew between bits
# under one core period, so the core side sees one step at a time.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_link_fifo.write_gray*] -to [get_cells u_link_fifo.u_write_pointer_sync.stage1*]
# The synchronizer decides the capture edge, so there is no hold relation.
set_false_path -hold -from [get_cells u_link_fifo.write_gray*] -to [get_cells u_link_fifo.u_write_pointer_sync.stage1*]
# The read pointer crosses back in Gray code under the same bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_link_fifo.read_gray*] -to [get_cells u_link_fifo.u_read_pointer_sync.stage1*]
# The synchronizer decides the capture edge, so there is no hold relation.
set_false_path -hold -from [get_cells u_link_fifo.read_gray*] -to [get_cells u_link_fifo.u_read_pointer_sync.stage1*]
# The core side's running flag is a level that only the link side's synchronizer reads.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_link_fifo.core_side_running*] -to [get_cells u_link_fifo.u_core_side_up_sync.stage1*]
# The synchronizer decides the capture edge, so there is no hold relation.
set_false_path -hold -from [get_cells u_link_fifo.core_side_running*] -to [get_cells u_link_fifo.u_core_side_up_sync.stage1*]
# A word is read only after its write pointer has passed three core flops, so
# a bound of one core period on the word keeps it settled before that read.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_link_fifo.entries*] -to [get_clocks core_clk]
# The word stands still from its write until the pointer handshake frees its entry, so there is no hold relation.
set_false_path -hold -from [get_cells u_link_fifo.entries*] -to [get_clocks core_clk]

# REPLY FIFO CROSSING
# The write pointer is Gray coded and bounded like the link FIFO's.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_reply_fifo.write_gray*] -to [get_cells u_reply_fifo.u_write_pointer_sync.stage1*]
# The synchronizer decides the capture edge, so there is no hold relation.
set_false_path -hold -from [get_cells u_reply_fifo.write_gray*] -to [get_cells u_reply_fifo.u_write_pointer_sync.stage1*]
# The read pointer crosses back in Gray code under the same bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_reply_fifo.read_gray*] -to [get_cells u_reply_fifo.u_read_pointer_sync.stage1*]
# The synchronizer decides the capture edge, so there is no hold relation.
set_false_path -hold -from [get_cells u_reply_fifo.read_gray*] -to [get_cells u_reply_fifo.u_read_pointer_sync.stage1*]
# An entry is read only after its write pointer has passed three link flops,
# so a bound of one core period keeps it settled well before that read.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells u_reply_fifo.entries*] -to [get_clocks link_clk]
# The entry stands still from its write until the pointer handshake frees it, so there is no hold relation.
set_false_path -hold -from [get_cells u_reply_fifo.entries*] -to [get_clocks link_clk]
