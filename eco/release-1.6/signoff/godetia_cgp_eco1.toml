include = [
  "signoff/godetia_cgp.limits.toml",
  "signoff/godetia_cgp.power.toml",
  "signoff/godetia_cgp.common.toml",
]
name = "godetia_cgp-eco1"
design = "build/eco/src/design.json"
patience = 2

[vars]
synthesis = "build/eco/synth"
frozen = "build/flow/base/results/sky130hd/godetia_cgp/base"
layout = "build/flow/base/results/sky130hd/godetia_cgp/eco1"
stage = "6_final"

[files]
synth = "$synthesis/godetia_cgp.v"
def = "$layout/$stage.def"
gds = "$layout/$stage.gds"

# POWER
# The workload run of the patched bench, which reads the copy's cases.
[power]
workload = "+test=workload +seed=1 +cases=build/eco/src/tests/cases"

# FROZEN LAYOUT
[frozen]
start = "$frozen/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the ECO removes the gates that only the old cones of the changed registers read; the list is written by scripts/eco_except.py from the ECO's record (make eco-except)"
except = [
  "_038429_", "_038430_", "_038435_", "_038441_", "_038445_", "_038447_", "_038448_", "_038449_", "_038450_",
  "_038451_", "_038452_", "_038453_", "_038455_", "_038456_", "_038457_", "_038458_", "_038459_", "_038460_",
  "_038461_", "_038463_", "_038464_", "_038465_", "_038466_", "_038468_", "_038469_", "_038470_", "_040056_",
  "_040057_", "_040058_", "_040059_", "_040060_", "_040061_", "_040062_", "_040063_", "_040064_", "_040065_",
  "_040066_", "_040067_", "_040068_", "_040069_", "_040070_", "_040071_", "_040072_", "_040073_", "_040074_",
  "_040075_", "_040076_", "_040077_", "_040078_", "_040079_", "_040080_", "_040081_", "_040082_", "_040083_",
  "_040084_", "_040085_", "_040086_", "_040087_", "_040088_", "_040089_", "_040090_", "_040091_", "_040092_",
  "_040093_", "_040094_", "_040095_", "_040096_", "_040097_", "_040098_", "_040099_", "_040100_", "_040103_",
  "_040104_", "_040105_", "_040106_", "_040107_", "_040108_", "_040109_", "_040110_", "_040111_", "_040112_",
  "_040113_", "_040114_", "_040115_", "_040116_", "_040117_", "_040118_", "_040119_", "_040120_", "_040121_",
  "_040122_", "_040123_", "_040124_", "_040125_", "_040126_", "_040127_", "_040128_", "_040129_", "_040130_",
  "_040131_", "_040132_", "_040133_", "_040134_", "_040135_", "_040136_", "_040137_", "_040138_", "_040139_",
  "_040140_", "_040141_", "_040142_", "_040143_", "_040144_", "_040150_", "_040151_", "_040152_", "_040153_",
  "_040154_", "_040155_", "_040156_", "_040157_", "_040158_", "_040159_", "_040160_", "_040161_", "_040162_",
  "_040163_", "_040164_", "_040165_", "_040166_", "_040167_", "_040168_", "_040169_", "_040170_", "_040171_",
  "_040172_", "_040173_", "_040174_", "_040175_", "_040176_", "_040177_", "_040178_", "_040179_", "_040180_",
  "_040181_", "_040182_", "_040183_", "_040184_", "_040185_", "_040186_", "_040187_", "_040188_", "_040189_",
  "_040190_", "_040191_", "_040192_", "_040193_", "_040194_", "_040195_", "_040196_", "_040197_", "_040198_",
  "_040199_", "_040200_", "_040201_", "_040202_", "_040203_", "_040204_", "_040205_", "_040206_", "_040207_",
  "_040208_", "_040209_", "_040210_", "_040211_", "_040212_", "_040213_", "_040214_", "_040215_", "_040216_",
  "_040217_", "_040218_", "_040219_", "_040220_", "_040221_", "_040222_", "_040223_", "_040224_", "_040225_",
  "_040226_", "_040227_", "_040228_", "_040229_", "_040230_", "_040231_", "_040232_", "_040233_", "_040234_",
  "_040239_", "_040240_", "_040241_", "_040242_", "_040243_", "_040244_", "_040245_", "_040246_", "_040247_",
  "_040248_", "_040249_", "_040250_", "_040251_", "_040252_", "_040253_", "_040254_", "_040255_", "_040256_",
  "_040257_", "_040258_", "_040259_", "_040260_", "_040261_", "_040262_", "_040263_", "_040264_", "_040265_",
  "_040266_", "_040267_", "_040268_", "_040269_", "_040270_", "_040271_", "_040272_", "_040273_", "_040274_",
  "_040275_", "_040276_", "_040277_", "_040278_", "_040279_", "_040280_", "_040281_", "_040282_", "_040283_",
  "_040284_", "_040285_", "_040286_", "_040287_", "_040288_", "_040289_", "_040290_", "_040291_", "_040292_",
  "_040293_", "_040294_", "_040295_", "_040296_", "_040297_", "_040298_", "_040299_", "_040300_", "_040301_",
  "_040302_", "_040303_", "_040304_", "_040305_", "_040306_", "_040307_", "_040308_", "_040309_", "_040310_",
  "_040311_", "_040312_", "_040313_", "_040314_", "_040315_", "_040316_", "_040385_"
]

# GOALS
# Set from the synthesized difference before the ECO was run: the patched netlist's cones of the changed
# end points hold 418 cells, and 305 cells of the frozen netlist are read by those end points alone. The
# cones read 155 start points, so 573 nets gain or lose a pin.
[[goal]]
figure = "cells_added"
max = 627

[[goal]]
figure = "cells_removed"
max = 457

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 860
