include = [
  "signoff/godetia_cgp.limits.toml",
  "signoff/godetia_cgp.power.toml",
  "signoff/godetia_cgp.common.toml",
]
design = "design.json"
patience = 2

[vars]
synthesis = "build/synth"
layout = "build/flow/base/results/sky130hd/godetia_cgp/base"
stage = "6_final"

[files]
synth = "$synthesis/godetia_cgp.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# POWER
[power]
workload = "test=workload,seed=1"
