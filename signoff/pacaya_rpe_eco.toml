include = ["signoff/pacaya_rpe.limits.toml", "signoff/pacaya_rpe.base.toml"]
design = "designs/pacaya_rpe_eco.json"

# the top closed again around the slice of the late change
[files]
synth = "build/flow/pacaya_rpe_final/results/ihp-sg13g2/pacaya_rpe/base/1_2_yosys.v"
odb = "build/flow/pacaya_rpe_final/results/ihp-sg13g2/pacaya_rpe/eco/6_final.odb"
gds = "build/flow/pacaya_rpe_final/results/ihp-sg13g2/pacaya_rpe/eco/6_final.gds"

[[macro]]
name = "rpe_slice"
lef = "build/flow/pacaya_rpe_final/rpe_slice.lef"
gds = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/eco/6_final.gds"
lib = { slow = "build/views_eco/rpe_slice_slow.lib", typical = "build/views_eco/rpe_slice_typ.lib", fast = "build/views_eco/rpe_slice_fast.lib" }
report = "build/signoff/rpe_slice_eco/report.json"

[frozen]
start = "build/flow/pacaya_rpe_final/results/ihp-sg13g2/pacaya_rpe/repair/6_final.odb"
keep = ["pins", "pin_order", "outline", "logic"]
reason = "the slice keeps its outline and pins, so the top keeps its pins, outline and logic, and only its timing repair may add or resize cells"
