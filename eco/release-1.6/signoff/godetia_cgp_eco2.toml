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

# FROZEN LAYOUT
# A metal-only change: the spare stage's cells and fill stay as they are, and so do the met5 straps with
# their vias. The cells' own li1 is held by the base layers, and a spare pin that the change connects gains
# an mcon on it, so li1 is not named.
[frozen]
start = "$spare/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["met5", "via4"]

# GOALS
# Set from the mapping rules before the ECO's first sign-off: eight spares (six inverters, two mux2), no cell
# added, removed, moved or resized. Each bit of EDGE_THRESHOLD changes its stored net, the write data's
# net, the two new inverter outputs and, where the hold input sat behind the readers' buffers, that net: 14
# nets for bits 4 to 6. The read data adds the two old D nets, the two new ones and the address-0 read net,
# and bit 1 a tie-high net: 6 nets. Every spare used may leave a tie net of its own cluster: 8 nets. Every
# other net is held while these are routed, so no margin is left for neighbours.
[[goal]]
figure = "cells_added"
max = 0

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
max = 28
