include = ["signoff/mvr.limits.toml", "signoff/mvr.common.toml", "signoff/mvr.faults.toml"]
design = "design.json"

# The metal-only rehearsal on the routed release database: spares take over
# cells through the metal layers alone, so the netlist still equals the
# synthesized one
[files]
synth = "build/synth/mvr.v"
def = "build/rehearsal/final.def"
gds = "build/rehearsal/final.gds"

[power]
workload = "test=workload"

[frozen]
start = "build/route/final.def"
keep = ["base_layers", "pins", "pin_order", "outline", "ports"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change keeps the base layers, the pins and the grid's top layers"
