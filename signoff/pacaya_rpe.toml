include = "signoff/pacaya_rpe.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/pacaya_rpe/results/ihp-sg13g2/pacaya_rpe/base/1_2_yosys.v"
odb = "build/flow/pacaya_rpe/results/ihp-sg13g2/pacaya_rpe/base/6_final.odb"
gds = "build/flow/pacaya_rpe/results/ihp-sg13g2/pacaya_rpe/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "rpe_slice"
lef = "build/views/rpe_slice.lef"
gds = "build/views/rpe_slice.gds"
lib = { slow = "build/views/rpe_slice_slow.lib", typical = "build/views/rpe_slice_typ.lib", fast = "build/views/rpe_slice_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pacaya_rpe.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pacaya_rpe_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds scan_en and test_mode low"

# budgets the specification leaves to the implementation: the functional ports in shift mode keep
# their functional budgets, and the scan ports in functional mode take the streams' budgets
[[timing.port]]
name = ["s_axis_*", "desc_*", "m_axis_*", "sts_*"]
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hburst*", "hprot*", "hwdata*", "hready", "hrdata*", "hreadyout", "hresp", "irq"]
modes = ["shift"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 40

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_en", "test_mode"]
driver = "sg13g2_buf_4"
