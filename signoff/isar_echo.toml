include = "signoff/isar_echo.limits.toml"
design = "designs/isar_echo.json"

[files]
synth = "build/synth/isar_echo/synth.v"
def = "build/isar_echo/final.def"
gds = "build/isar_echo/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/isar_echo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/isar_echo_shift.sdc"]

# PORT BUDGETS
# In functional mode the scan pins run straight to the partitions, which
# take 4.0 ns at their own pins, so 2.0 ns are left outside the top.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 10

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "isar_target"
lef = "build/isar_target/abstract/isar_target.lef"
gds = "build/isar_target/final.gds"
lib = { slow = "build/isar_target/abstract/isar_target_slow.lib", typical = "build/isar_target/abstract/isar_target_typ.lib", fast = "build/isar_target/abstract/isar_target_fast.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray", "u_reply_fifo.write_gray", "u_reply_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.core_side_running"]
reason = "level that tells the link side that the core side of the link FIFO is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_link_fifo.entries"]
reason = "link FIFO words, read by the core side only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_reply_fifo.entries"]
reason = "reply FIFO entries, read by the link side only below the synchronized write pointer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchronizer in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "link_rst_n"]
modes = ["shift"]
reason = "test mode passes the reset pins straight to the registers, timed as scan clock inputs"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after the floorplan, so the RTL leaves scan_in unread and scan_out tied low"
