include = ["signoff/rpe_slice.limits.toml", "signoff/rpe_slice.base.toml"]
design = "designs/rpe_slice.json"

[files]
synth = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/base/1_2_yosys.v"
odb = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/repair/6_final.odb"
gds = "build/flow/rpe_slice/results/ihp-sg13g2/rpe_slice/repair/6_final.gds"
