include = ["signoff/pacaya_rpe.limits.toml", "signoff/pacaya_rpe.base.toml"]
design = "design.json"

[files]
synth = "build/flow/pacaya_rpe_final/results/ihp-sg13g2/pacaya_rpe/base/1_2_yosys.v"
odb = "build/flow/pacaya_rpe_final/results/ihp-sg13g2/pacaya_rpe/repair/6_final.odb"
gds = "build/flow/pacaya_rpe_final/results/ihp-sg13g2/pacaya_rpe/repair/6_final.gds"

[[macro]]
name = "rpe_slice"
lef = "build/flow/pacaya_rpe_final/rpe_slice.lef"
gds = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/repair/6_final.gds"
lib = { slow = "build/views/rpe_slice_slow.lib", typical = "build/views/rpe_slice_typ.lib", fast = "build/views/rpe_slice_fast.lib" }
