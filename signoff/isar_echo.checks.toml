# The checks that every configuration of the top shares, with no limits, so
# that each configuration includes the limits of its own outline. The design
# file and the layout under judgement stay in each configuration, since an
# included file can't be overridden.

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_link_fifo.write_gray", "u_link_fifo.read_gray", "u_reply_fifo.write_gray", "u_reply_fifo.read_gray"]
reason = "FIFO pointers in Gray code, each into a three-flop synchronizer of the other domain"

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
reason = "asynchronous reset pins: each asserts its own domain at once and reaches the other domain only through a two-flop synchronizer, and every release passes a two-flop synchronizer"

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

# The twiddle table holds all 64 rows so that LINE_POINTS = 64 also builds.
[[coverage.exclude]]
module = "isar_ifft_twiddle_rom"
text = ["6'd1: begin", "6'd3: begin", "6'd5: begin", "6'd7: begin", "6'd9: begin", "6'd11: begin", "6'd13: begin", "6'd15: begin", "6'd17: begin", "6'd19: begin", "6'd21: begin", "6'd22: begin", "6'd23: begin", "6'd25: begin", "6'd26: begin", "6'd27: begin", "6'd29: begin", "6'd31: begin", "6'd32: begin", "6'd33: begin", "6'd34: begin", "6'd35: begin", "6'd37: begin", "6'd38: begin", "6'd39: begin", "6'd40: begin", "6'd41: begin", "6'd43: begin", "6'd44: begin", "6'd45: begin", "6'd46: begin", "6'd47: begin", "6'd48: begin", "6'd49: begin", "6'd50: begin", "6'd51: begin", "6'd52: begin", "6'd53: begin", "6'd54: begin", "6'd55: begin", "6'd56: begin", "6'd57: begin", "6'd58: begin", "6'd59: begin", "6'd60: begin", "6'd61: begin", "6'd62: begin", "6'd63: begin"]
reason = "with LINE_POINTS = 32 the twiddle index is (r * c) << 1 in the 32-point stage pair (r < 8, c = 0 to 3) and (r * c) << 3 in the 8-point pair (r < 2), which selects rows 0 to 20 in steps of 2, 24, 28, 30, 36 and 42 only; the other 48 rows serve LINE_POINTS = 64"
