# The checks that every configuration of the partition shares. The layout
# under judgement stays in each configuration, since an included file
# can't be overridden.
include = "signoff/isar_target.limits.toml"
design = "designs/isar_target.json"

[[mode]]
name = "func"
sdc = ["constraints/isar_target_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isar_target_shift.sdc"]

# PORT BUDGETS
# Both ends of every link port are registered, so the period is split
# between the top's wire (5.0 ns, past up to four partitions) and the
# partition's wire from its south-edge pin to its port flop. The reset comes
# unregistered from the top's synchronizer and leaves the partition's reset
# tree the period less 4.0 ns. Scan ports run straight to the top's pins.
[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "line_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "core_rst_n"
modes = ["shift"]
input_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, so the RTL leaves scan_in unread and scan_out tied low"

# The bench runs the whole top around the partition.
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
