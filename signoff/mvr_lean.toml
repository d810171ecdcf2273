include = ["signoff/mvr_lean.limits.toml", "signoff/mvr.common.toml", "signoff/mvr.faults.toml"]
design = "design_lean.json"

[files]
synth = "build/lean/synth/mvr.v"

[power]
workload = "test=workload"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_64x32_c2"
