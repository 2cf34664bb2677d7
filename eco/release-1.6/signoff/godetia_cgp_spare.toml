include = [
  "signoff/godetia_cgp.limits.toml",
  "signoff/godetia_cgp.power.toml",
  "signoff/godetia_cgp.common.toml",
]
name = "godetia_cgp-spare"
design = "build/eco/src/design.json"
patience = 2

# The spares are not in the RTL, so the netlist is ECO 1's patched synthesis.
[vars]
synthesis = "build/eco/synth"
frozen = "build/flow/base/results/sky130hd/godetia_cgp/eco1"
layout = "build/flow/base/results/sky130hd/godetia_cgp/spare"
stage = "6_final"

[files]
synth = "$synthesis/godetia_cgp.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# POWER
[power]
workload = "+test=workload +seed=1 +cases=build/eco/src/tests/cases"

# FROZEN LAYOUT
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# GOALS
# Set from the spare plan before the stage's first sign-off: 47 clusters of 12 gates, one tie cell and two
# diodes each. Every net but the 47 tie nets is held while those are routed, so the plan leaves no margin
# for rerouted neighbours.
[[goal]]
figure = "cells_added"
max = 705

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 47
