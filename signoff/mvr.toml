include = ["signoff/mvr.limits.toml", "signoff/mvr.common.toml", "signoff/mvr.faults.toml"]
design = "design.json"

[files]
synth = "build/synth/mvr.v"
def = "build/route/final.def"
gds = "build/route/final.gds"

[power]
workload = "test=workload"
