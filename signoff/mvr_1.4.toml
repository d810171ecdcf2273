include = ["signoff/mvr.limits.toml", "signoff/mvr.common.toml"]
name = "mvr-1.4"

# Release 1.4: the 1.4 RTL and bench, patched onto a copy of the 1.3
# sources, and the metal-only change on the 1.3 routed database
design = "build/r14/design.json"

[files]
synth = "build/r14/synth/mvr.v"
def = "build/r14/layout/final.def"
gds = "build/r14/layout/final.gds"

[power]
workload = "test=workload"

[frozen]
start = "build/route/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "release 1.4 is made by metal alone from the 1.3 spare cells, and keeps the grid's top layers"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# CONTROL.SINGULAR_EITHER rides in bit 16 of the configuration holding
# register, beside the threshold
[[crossing]]
scheme = "qualified"
from = ["u_registers.config_hold"]
to = ["u_registers.cfg_singular_either"]
modes = ["func", "shift"]
reason = "bit 16 of the holding register is loaded with the threshold bits and is stable while the request is open; the core captures it on the synchronized request's rising edge, with the threshold"
