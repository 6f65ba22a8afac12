kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.225]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.225]

# outline fixed again at the RTL freeze that sets the planned staging depth of 8, with the slice at 56% utilization;
# until the lead locks that figure it may only be smaller than the 1,115.04 x 892.08 um of the depth-12 freeze
[[goal]]
figure = "die_area_um2"
min = 795000
max = 994750
