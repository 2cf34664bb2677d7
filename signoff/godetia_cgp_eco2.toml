include = [
  "signoff/godetia_cgp.limits.toml",
  "signoff/godetia_cgp.power.toml",
  "signoff/godetia_cgp.common.toml",
]
name = "godetia_cgp-eco2"
design = "build/eco2/src/design.json"
patience = 2

[vars]
synthesis = "build/eco2/synth"
spare = "build/flow/base/results/sky130hd/godetia_cgp/spare"
layout = "build/flow/base/results/sky130hd/godetia_cgp/eco2"
stage = "6_final"

[files]
synth = "$synthesis/godetia_cgp.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# POWER
# The workload run of the patched bench, which reads the copy's cases.
[power]
workload = "+test=workload +seed=1 +cases=build/eco2/src/tests/cases"
