kind = "block"
kit = "ihp-sg13g2"
cells = 34000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Frozen outline: 1,175.52 x 1,171.80 um die at 53% utilization, within 1%
[[goal]]
figure = "die_area_um2"
min = 1363700
max = 1391200
