import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
layout_file = sys.argv[1] if len(sys.argv) > 1 else os.path.join(os.environ["RESULTS"], "6_final.gds")
if not os.path.exists(layout_file):
    sys.exit(f"MISS {layout_file} is missing")

# LAYER
# TopMetal2's GDS layer number comes from the kit's stream map.
number = None
with open(os.path.join(platform, "sg13g2.map")) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "TopMetal2" and "NET" in fields[1].split(","):
            number = int(fields[2])
if number is None:
    sys.exit("MISS TopMetal2 is not in the stream map")

layout = db.Layout()
layout.read(layout_file)
top = layout.top_cell()
shapes = db.Region()
for index in layout.layer_indexes():
    if layout.get_info(index).layer == number:
        shapes.insert(db.Region(top.begin_shapes_rec(index)))
shapes.merge()

# TM2.bR
# Where a line wider than 5 um runs beside another for over 50 um, the two
# stay 5 um apart. Lines wider than 5 um are what survives shrinking the
# layer by half of that and growing it back.
um = int(round(1 / layout.dbu))
wide = shapes.sized(-5 * um // 2).sized(5 * um // 2) & shapes
close = wide.separation_check(shapes - wide, 5 * um, False, db.Metrics.Projection, None, 50 * um)
close += wide.space_check(5 * um, False, db.Metrics.Projection, None, 50 * um)

print(f"TopMetal2 (layer {number}): {shapes.count()} shapes, {wide.count()} wider than 5 um, "
      f"{close.count()} TM2.bR spacing markers")
if shapes.count():
    for box in list(shapes.each())[:10]:
        print(f"MISS TopMetal2 shape at {box.bbox().to_dtype(layout.dbu)}")
    for pair in list(close.each())[:10]:
        print(f"MISS TM2.bR: {pair.first.to_dtype(layout.dbu)} and {pair.second.to_dtype(layout.dbu)}")
    sys.exit(1)
