import os
import sys

import klayout.db as db

layout_file = sys.argv[1]
layout = db.Layout()
layout.read(layout_file)
top = layout.top_cell()

# Two lines 6 um wide and 100 um long, 3 um apart, in the middle of the
# block. IHP draws TopMetal2 on GDS layer 134, datatype 0.
layer = layout.layer(134, 0)
box = top.bbox().to_dtype(layout.dbu)
x, y = round(box.center().x), round(box.center().y)
for bottom in (y, y + 9):
    top.shapes(layer).insert(db.DBox(x, bottom, x + 100, bottom + 6))

temporary = layout_file + ".planted.gds"
layout.write(temporary)
os.replace(temporary, layout_file)
print(f"two TopMetal2 lines at ({x}, {y}) um")
