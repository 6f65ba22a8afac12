patience = 2

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rpe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rpe_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# port budgets of the slice, derived from the top's floorplan (specification, section Slice port budgets)
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk", "rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*", "cmd_*", "res_ready", "res_data*", "res_err"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

# in functional mode the chains run to and from the top's north edge, so the top keeps more of them
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

# res_valid feeds the top's gather clock gate from all four slices, so the top keeps 6.0 ns of it
[[timing.port]]
name = ["res_valid"]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no test-mode logic of its own; the port keeps its scan interface the same as the top's, where test_mode bypasses the reset synchronizer"
