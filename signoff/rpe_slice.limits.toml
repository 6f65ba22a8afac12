kind = "block"
kit = "ihp-sg13g2"
# planned size: the requirements estimate a slice at 15,000 cells
cells = 15000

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

# outline fixed at the RTL freeze that sets the planned staging depth of 8: 1,066.56 x 850.50 um, the slice at 56%
# utilization
[[goal]]
figure = "die_area_um2"
min = 907060
max = 907160
