include = ["signoff/mvr.limits.toml", "signoff/mvr.common.toml", "signoff/mvr.faults.toml"]
design = "design.json"

[files]
synth = "build/synth/mvr.v"
def = "build/route/final.def"
gds = "build/route/final.gds"

[power]
workload = "test=workload"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Release 1.6, the release 1.5 block at 150 MHz in the 144 Hz variant's slot
[[goal]]
figure = "die_area_um2"
max = 2856000

[[goal]]
figure = "period_ns"
max = 6.666

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.20

[[goal]]
figure = "setup_slack_shift_slow_1p08V_125C_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
