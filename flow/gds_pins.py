import sys

import klayout.db as kdb

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}

path = sys.argv[1]
layout = kdb.Layout()
layout.read(path)
top = layout.top_cell()

# Only the block's own pins lie in its top cell. Each pin shape is drawn on
# the metal too, so that a wire of the chip ending on it joins the block.
copied = 0
for name, number in METAL_LAYERS.items():
    source = layout.find_layer(number, PIN_DATATYPE)
    if source is None or source < 0:
        continue
    target = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(source)
    copied += shapes.size()
    top.shapes(target).insert(shapes)

layout.write(path)
print(f"GDS pins: {copied} pin shapes of {top.name} copied from datatype {PIN_DATATYPE} to {DRAWING_DATATYPE}")
