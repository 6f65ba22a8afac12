patience = 4

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the chip's mesh feeds the top's TopMetal2 straps at their west and east ends
[power]
sources.VDD = [
  ["TopMetal2", 13.08, 46.34], ["TopMetal2", 2577.96, 46.34], ["TopMetal2", 13.08, 96.34], ["TopMetal2", 2577.96, 96.34],
  ["TopMetal2", 13.08, 146.34], ["TopMetal2", 2577.96, 146.34], ["TopMetal2", 13.08, 196.34], ["TopMetal2", 2577.96, 196.34],
  ["TopMetal2", 13.08, 246.34], ["TopMetal2", 2577.96, 246.34], ["TopMetal2", 13.08, 296.34], ["TopMetal2", 2577.96, 296.34],
  ["TopMetal2", 13.08, 346.34], ["TopMetal2", 2577.96, 346.34], ["TopMetal2", 13.08, 396.34], ["TopMetal2", 2577.96, 396.34],
  ["TopMetal2", 13.08, 446.34], ["TopMetal2", 2577.96, 446.34], ["TopMetal2", 13.08, 496.34], ["TopMetal2", 2577.96, 496.34],
  ["TopMetal2", 13.08, 546.34], ["TopMetal2", 2577.96, 546.34], ["TopMetal2", 13.08, 596.34], ["TopMetal2", 2577.96, 596.34],
  ["TopMetal2", 13.08, 646.34], ["TopMetal2", 2577.96, 646.34], ["TopMetal2", 13.08, 696.34], ["TopMetal2", 2577.96, 696.34],
  ["TopMetal2", 13.08, 746.34], ["TopMetal2", 2577.96, 746.34], ["TopMetal2", 13.08, 796.34], ["TopMetal2", 2577.96, 796.34],
  ["TopMetal2", 13.08, 846.34], ["TopMetal2", 2577.96, 846.34], ["TopMetal2", 13.08, 896.34], ["TopMetal2", 2577.96, 896.34],
  ["TopMetal2", 13.08, 946.34], ["TopMetal2", 2577.96, 946.34], ["TopMetal2", 13.08, 996.34], ["TopMetal2", 2577.96, 996.34],
  ["TopMetal2", 13.08, 1046.34], ["TopMetal2", 2577.96, 1046.34], ["TopMetal2", 13.08, 1096.34], ["TopMetal2", 2577.96, 1096.34],
  ["TopMetal2", 13.08, 1146.34], ["TopMetal2", 2577.96, 1146.34], ["TopMetal2", 13.08, 1196.34], ["TopMetal2", 2577.96, 1196.34],
  ["TopMetal2", 13.08, 1246.34], ["TopMetal2", 2577.96, 1246.34], ["TopMetal2", 13.08, 1296.34], ["TopMetal2", 2577.96, 1296.34],
  ["TopMetal2", 13.08, 1346.34], ["TopMetal2", 2577.96, 1346.34], ["TopMetal2", 13.08, 1396.34], ["TopMetal2", 2577.96, 1396.34],
  ["TopMetal2", 13.08, 1446.34], ["TopMetal2", 2577.96, 1446.34], ["TopMetal2", 13.08, 1496.34], ["TopMetal2", 2577.96, 1496.34],
  ["TopMetal2", 13.08, 1546.34], ["TopMetal2", 2577.96, 1546.34], ["TopMetal2", 13.08, 1596.34], ["TopMetal2", 2577.96, 1596.34],
  ["TopMetal2", 13.08, 1646.34], ["TopMetal2", 2577.96, 1646.34], ["TopMetal2", 13.08, 1696.34], ["TopMetal2", 2577.96, 1696.34],
  ["TopMetal2", 13.08, 1746.34], ["TopMetal2", 2577.96, 1746.34], ["TopMetal2", 13.08, 1796.34], ["TopMetal2", 2577.96, 1796.34],
  ["TopMetal2", 13.08, 1846.34], ["TopMetal2", 2577.96, 1846.34], ["TopMetal2", 13.08, 1896.34], ["TopMetal2", 2577.96, 1896.34],
  ["TopMetal2", 13.08, 1946.34], ["TopMetal2", 2577.96, 1946.34],
]
sources.VSS = [
  ["TopMetal2", 13.08, 21.34], ["TopMetal2", 2577.96, 21.34], ["TopMetal2", 13.08, 71.34], ["TopMetal2", 2577.96, 71.34],
  ["TopMetal2", 13.08, 121.34], ["TopMetal2", 2577.96, 121.34], ["TopMetal2", 13.08, 171.34], ["TopMetal2", 2577.96, 171.34],
  ["TopMetal2", 13.08, 221.34], ["TopMetal2", 2577.96, 221.34], ["TopMetal2", 13.08, 271.34], ["TopMetal2", 2577.96, 271.34],
  ["TopMetal2", 13.08, 321.34], ["TopMetal2", 2577.96, 321.34], ["TopMetal2", 13.08, 371.34], ["TopMetal2", 2577.96, 371.34],
  ["TopMetal2", 13.08, 421.34], ["TopMetal2", 2577.96, 421.34], ["TopMetal2", 13.08, 471.34], ["TopMetal2", 2577.96, 471.34],
  ["TopMetal2", 13.08, 521.34], ["TopMetal2", 2577.96, 521.34], ["TopMetal2", 13.08, 571.34], ["TopMetal2", 2577.96, 571.34],
  ["TopMetal2", 13.08, 621.34], ["TopMetal2", 2577.96, 621.34], ["TopMetal2", 13.08, 671.34], ["TopMetal2", 2577.96, 671.34],
  ["TopMetal2", 13.08, 721.34], ["TopMetal2", 2577.96, 721.34], ["TopMetal2", 13.08, 771.34], ["TopMetal2", 2577.96, 771.34],
  ["TopMetal2", 13.08, 821.34], ["TopMetal2", 2577.96, 821.34], ["TopMetal2", 13.08, 871.34], ["TopMetal2", 2577.96, 871.34],
  ["TopMetal2", 13.08, 921.34], ["TopMetal2", 2577.96, 921.34], ["TopMetal2", 13.08, 971.34], ["TopMetal2", 2577.96, 971.34],
  ["TopMetal2", 13.08, 1021.34], ["TopMetal2", 2577.96, 1021.34], ["TopMetal2", 13.08, 1071.34], ["TopMetal2", 2577.96, 1071.34],
  ["TopMetal2", 13.08, 1121.34], ["TopMetal2", 2577.96, 1121.34], ["TopMetal2", 13.08, 1171.34], ["TopMetal2", 2577.96, 1171.34],
  ["TopMetal2", 13.08, 1221.34], ["TopMetal2", 2577.96, 1221.34], ["TopMetal2", 13.08, 1271.34], ["TopMetal2", 2577.96, 1271.34],
  ["TopMetal2", 13.08, 1321.34], ["TopMetal2", 2577.96, 1321.34], ["TopMetal2", 13.08, 1371.34], ["TopMetal2", 2577.96, 1371.34],
  ["TopMetal2", 13.08, 1421.34], ["TopMetal2", 2577.96, 1421.34], ["TopMetal2", 13.08, 1471.34], ["TopMetal2", 2577.96, 1471.34],
  ["TopMetal2", 13.08, 1521.34], ["TopMetal2", 2577.96, 1521.34], ["TopMetal2", 13.08, 1571.34], ["TopMetal2", 2577.96, 1571.34],
  ["TopMetal2", 13.08, 1621.34], ["TopMetal2", 2577.96, 1621.34], ["TopMetal2", 13.08, 1671.34], ["TopMetal2", 2577.96, 1671.34],
  ["TopMetal2", 13.08, 1721.34], ["TopMetal2", 2577.96, 1721.34], ["TopMetal2", 13.08, 1771.34], ["TopMetal2", 2577.96, 1771.34],
  ["TopMetal2", 13.08, 1821.34], ["TopMetal2", 2577.96, 1821.34], ["TopMetal2", 13.08, 1871.34], ["TopMetal2", 2577.96, 1871.34],
  ["TopMetal2", 13.08, 1921.34], ["TopMetal2", 2577.96, 1921.34], ["TopMetal2", 13.08, 1971.34], ["TopMetal2", 2577.96, 1971.34],
]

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

# clock-domain crossings of the register path and the event path
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage"]
modes = ["func"]
reason = "the engine reset is asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bus_reset.reset_out", "u_regs.u_engine_reset.reset_out"]
stages = 2
reason = "each domain's stretched crossing-reset indicator enters the other domain through two flops"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_toggle", "u_regs.u_engine.acknowledge_toggle", "u_regs.u_engine.event_toggle", "u_regs.g_event[*].u_event.u_sync.stage"]
stages = 3
gated_by = ["u_regs.bus_clear", "u_regs.engine_clear", "u_regs.u_bus_reset.reset_out", "u_regs.u_bus_reset.u_sync.stage[1]", "u_regs.u_engine_reset.reset_out", "u_regs.u_engine_reset.u_sync.stage[1]"]
reason = "request, acknowledge and event toggles, each through three flops that the crossing reset clears synchronously"

[[crossing]]
scheme = "qualified"
from = ["u_regs.request_write", "u_regs.request_select", "u_regs.request_data"]
to = ["u_regs.u_engine.write", "u_regs.u_engine.select", "u_regs.u_engine.data"]
reason = "the request word is held from the request toggle until its acknowledge, and captured through a clock gate enabled by the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_engine.read_data"]
to = ["u_regs.hrdata"]
reason = "the read word is held until the acknowledge toggle, and hrdata takes it when the synchronized acknowledge arrives"

# AHB-Lite inputs that this slave does not use, and read-data bits that are zero in every register
[[allow]]
what = "unread_input"
names = ["hburst", "hprot", "htrans[0]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "burst type, protection and the sequential/non-sequential distinction do not change a register access, and every register is 16 bits wide except the read-only ID"

[[allow]]
what = "constant_output"
names = ["hrdata[16]", "hrdata[17]", "hrdata[18]", "hrdata[19]", "hrdata[21]", "hrdata[23]", "hrdata[24]", "hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]", "sts_data[17]", "sts_data[18]", "sts_data[19]", "sts_data[20]", "sts_data[21]", "sts_data[22]", "sts_data[23]", "sts_data[24]", "sts_data[25]", "sts_data[26]", "sts_data[27]", "sts_data[28]", "sts_data[29]", "sts_data[30]", "sts_data[31]"]
reason = "status word bits 31:17 are zero by the format, and these read-data bits are zero in every register, the ID included"
