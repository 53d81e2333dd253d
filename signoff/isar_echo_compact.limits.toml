kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[timing]
max_delay_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "reply_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "echo_*"
modes = ["func"]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_pulse_cycles"
max = 512

[[goal]]
figure = "bench_echo_latency_cycles"
min = 1024
max = 1024

# Compact derivative: at most 8.3 mm2 of die, against 11.71 mm2 at 2:1
# (four partitions in a row, 4,840.8 um wide, leave a strip of about 527 um)
[[goal]]
figure = "die_area_um2"
max = 8300000
