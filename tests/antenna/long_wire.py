"""Bad input for the strict antenna check: an inverter from the kit's cell
library whose input pin carries a 200 um Metal1 wire and no diode.

Run with the klayout Python module: python long_wire.py OUT.gds
"""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
METAL1_PIN = (8, 2)
METAL1_TEXT = (8, 25)
WIRE_LENGTH = 200.0
WIRE_WIDTH = 0.5

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
layout = db.Layout()
layout.read(kit)
cell = layout.cell("sg13g2_inv_1")
top = layout.create_cell("antenna_test")
top.insert(db.CellInstArray(cell.cell_index(), db.Trans()))

# The input pin's Metal1 shape, found by its label
pin_layer = layout.find_layer(*METAL1_PIN)
text_layers = [layout.find_layer(*layer) for layer in (METAL1_PIN, METAL1_TEXT) if layout.find_layer(*layer) is not None]
label = None
for layer in text_layers:
    for shape in cell.shapes(layer).each():
        if shape.is_text() and shape.text_string == "A":
            label = shape.text_pos
if label is None or pin_layer is None:
    sys.exit("no label A on the inverter's Metal1 pin")
pin = None
for shape in cell.shapes(pin_layer).each():
    if not shape.is_text() and shape.polygon.bbox().contains(label):
        pin = shape.polygon.bbox()
if pin is None:
    sys.exit("no Metal1 pin shape under the label A")

# The wire leaves the pin westward, clear of the cell's other shapes
metal1 = layout.layer(*METAL1)
dbu = layout.dbu
y = pin.center().y
half = int(WIRE_WIDTH / dbu / 2)
top.shapes(metal1).insert(db.Box(pin.left - int(WIRE_LENGTH / dbu), y - half, pin.center().x, y + half))
layout.write(sys.argv[1])
print(f"antenna_test: sg13g2_inv_1 with {WIRE_LENGTH:.0f} x {WIRE_WIDTH} um of Metal1 on input A")
