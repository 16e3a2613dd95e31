"""Damages the final GDS in place, for a planted fault of sign-off.

  $PYTHON_EXE top_metal2_line.py GDS TOP

Adds a TopMetal2 line 2 um wide and 100 um long in the top cell, 3 um above
the longest horizontal TopMetal2 strap of that cell (over 10 um wide, over
200 um long): the wide-line space check (TM2.bR) must then fail there. Fails if
the top cell has no such strap.
"""
import sys

import pya

TOP_METAL2 = (134, 0)

gds, top_name = sys.argv[1], sys.argv[2]
layout = pya.Layout()
layout.read(gds)
top = layout.cell(top_name)
layer = layout.find_layer(pya.LayerInfo(*TOP_METAL2))
if top is None or layer is None:
    sys.exit(f"top_metal2_line: no cell {top_name} or no TopMetal2 in {gds}")
um = round(1 / layout.dbu)
lines = [shape.bbox() for shape in top.shapes(layer).each()
         if shape.bbox().width() > shape.bbox().height() > 10 * um and shape.bbox().width() > 200 * um]
if not lines:
    sys.exit("top_metal2_line: no horizontal TopMetal2 strap over 10 um wide and 200 um long")
longest = max(lines, key=lambda box: box.width())
x = longest.center().x
added = pya.Box(x - 50 * um, longest.top + 3 * um, x + 50 * um, longest.top + 5 * um)
top.shapes(layer).insert(added)
layout.write(gds)
print(f"top_metal2_line: added {added.to_dtype(layout.dbu)} above {longest.to_dtype(layout.dbu)}")
