include = "signoff/mvr.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/mvr.v"
def = "build/place/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/mvr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvr_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan chains are stitched during layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by placement after synthesis"

# Asynchronous resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so scan drives the resets directly"

[power]
workload = "test=workload"
