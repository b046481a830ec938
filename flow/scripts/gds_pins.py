# Copy of the top cell's pin shapes onto the drawing datatype: klayout -zz -rd input=GDS -rd output=GDS -r gds_pins.py

import klayout.db as db

# met1 to met5, pin datatype 16 and drawing datatype 20
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METALS = range(68, 73)

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for metal in METALS:
    pin_layer = layout.find_layer(metal, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(metal, DRAWING_DATATYPE)
    for shape in top.shapes(pin_layer).each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1

layout.write(output)
print(f"{top.name}: {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")
