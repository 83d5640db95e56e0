import re
import sys

import klayout.db as db

raw_lef, tech_lef, out_lef = sys.argv[1:4]

# The block owns these layers over its whole outline. TopMetal2 belongs to
# the chip.
owned = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
dbu = 0.001

# LAYER SPACING
# Each pin is cut out of its layer's obstruction by the largest spacing that
# the layer's rules ask for, which is that of wide metal, because a router
# sees the obstruction as one wide shape.
spacing = {}
layer = None
for line in open(tech_lef):
    words = line.split()
    if len(words) == 2 and words[0] == "LAYER":
        layer = words[1]
    elif words[:1] == ["END"]:
        layer = None
    elif layer in owned:
        numbers = [float(word) for word in words if re.fullmatch(r"[0-9.]+", word)]
        if words[:1] == ["SPACING"] or (words[:1] == ["WIDTH"] and len(numbers) > 1):
            values = numbers[1:] if words[0] == "WIDTH" else numbers[:1]
            spacing[layer] = max(spacing.get(layer, 0.0), *values)
missing = [name for name in owned if name not in spacing]
if missing:
    sys.exit("no spacing rule for " + ", ".join(missing))

# TOOL ABSTRACT
text = open(raw_lef).read()
if "TopMetal2" in text:
    sys.exit("the abstract has shapes on TopMetal2, which belongs to the chip")
size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
if not size:
    sys.exit("no SIZE in " + raw_lef)
die = db.Box(0, 0, round(float(size.group(1)) / dbu), round(float(size.group(2)) / dbu))

pins = {name: db.Region() for name in owned}
for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
    layer = None
    for line in match.group(2).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            if layer not in pins:
                sys.exit(f"pin {match.group(1)} lies on {layer}")
            x1, y1, x2, y2 = (round(float(word) / dbu) for word in words[1:5])
            pins[layer].insert(db.Box(x1, y1, x2, y2).enlarged(round(spacing[layer] / dbu)))

# OBSTRUCTIONS
# Every owned layer is obstructed over the whole outline but for the pins
# and their spacing. The cut-outs are split into rectangles.
lines = ["  OBS"]
counts = {}
for layer in owned:
    blocked = db.Region(die) - pins[layer]
    lines.append(f"    LAYER {layer} ;")
    counts[layer] = 0
    for polygon in blocked.each_merged():
        for piece in polygon.decompose_trapezoids(db.Polygon.TD_simple):
            if not piece.is_box():
                sys.exit(f"obstruction on {layer} is not rectangular: {piece}")
            box = piece.bbox()
            lines.append("      RECT  %.3f %.3f %.3f %.3f ;" % (box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
            counts[layer] += 1
lines.append("  END")
obstruction = "\n".join(lines) + "\n"

text, count = re.subn(r"^  OBS\n.*?^  END\n", lambda _: obstruction, text, flags=re.M | re.S)
if count != 1:
    sys.exit(f"expected one OBS section in {raw_lef}, found {count}")
text = re.sub(r"^(  CLASS BLOCK ;\n)(?!  ORIGIN)", r"\1  ORIGIN 0 0 ;\n", text, flags=re.M)
open(out_lef, "w").write(text)
print(f"{out_lef}: outline {size.group(1)} x {size.group(2)} um, obstruction rectangles "
      + ", ".join(f"{layer} {count}" for layer, count in counts.items()))
