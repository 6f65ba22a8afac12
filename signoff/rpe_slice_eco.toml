include = ["signoff/rpe_slice.limits.toml", "signoff/rpe_slice.base.toml"]
design = "designs/rpe_slice_eco.json"

# the late change on the signed-off slice, checked against the patched RTL
[files]
synth = "build/flow/rpe_slice_eco/results/ihp-sg13g2/rpe_slice/base/1_2_yosys.v"
odb = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/eco/6_final.odb"
gds = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/eco/6_final.gds"

[frozen]
start = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/repair/6_final.odb"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the late change adds its cells in free sites and moves no signed-off cell, so the top keeps the slice's abstract"

# the late change may add, remove, resize or move at most 2% as many instances as the signed-off
# slice has logic cells (logic_cells of its sign-off, 12,069 at RTL freeze, so 241). that count is
# the synthesized netlist less its buffers, ties and SRAMs, and leaves out every cell the flow adds:
# clock tree, repair buffers, ties, fill, taps, antenna diodes and spare islands. the spares are not
# counted, which is the stricter reading, and the late change leaves every one of them unused
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 241
