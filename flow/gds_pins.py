# ==============================================================================
# gds_pins.py  Merged GDS pin shapes copied to the drawing datatype
# ==============================================================================

import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = {67: "li1", 68: "met1", 69: "met2", 70: "met3", 71: "met4", 72: "met5"}

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

# Copy pins
copied = {}
for layer, name in METALS.items():
    pins = layout.find_layer(layer, PIN_DATATYPE)
    if pins is None:
        continue
    shapes = top.shapes(pins)
    if shapes.size() > 0:
        top.shapes(layout.layer(layer, DRAWING_DATATYPE)).insert(shapes)
        copied[name] = shapes.size()

# A merge without block pins means the DEF or the layer map went wrong.
if not copied:
    sys.exit(f"gds_pins: no pin shapes on datatype {PIN_DATATYPE} in {top.name} of {source}")

layout.write(target)
print(f"gds_pins: {top.name}: " + ", ".join(f"{count} on {name}" for name, count in copied.items()))
