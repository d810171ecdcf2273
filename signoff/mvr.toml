include = ["signoff/mvr.limits.toml", "signoff/mvr.common.toml", "signoff/mvr.faults.toml"]
design = "design.json"

[files]
synth = "build/synth/mvr.v"
def = "build/release/final.def"
gds = "build/release/final.gds"

# Release 1.7 changes the release 1.6 layout by metal alone, from its spare
# cells
[frozen]
start = "build/route/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.7 is made by metal alone from the release 1.6 spare cells, and keeps the grid's top layers"

[power]
workload = "test=workload"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Release 1.6's goals, the release 1.5 block at 150 MHz in the 144 Hz
# variant's slot, held by release 1.7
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

# No cell of the release 1.6 layout is added, removed or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
