import re
import sys

lef_file, def_file = sys.argv[1:3]
misses = []


def miss(text):
    misses.append(text)
    print("MISS", text)


def shapes(rects):
    return sorted((layer, tuple(round(value, 3) for value in box)) for layer, box in rects)


# ABSTRACT
try:
    lef = open(lef_file).read()
except OSError as error:
    sys.exit(f"MISS {lef_file} can't be read: {error}")
macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\n", lef, re.M | re.S)
if len(macros) != 1:
    sys.exit(f"MISS {lef_file} holds {len(macros)} macros")
design, body = macros[0]
size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
if not size:
    sys.exit(f"MISS {lef_file} has no SIZE")
lef_pins = {}
lef_uses = {}
for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.M | re.S):
    layer = None
    rects = []
    for line in pin.splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.append((layer, [float(word) for word in words[1:5]]))
        elif words[:1] == ["USE"]:
            lef_uses[name] = words[1]
        elif words[:1] in (["POLYGON"], ["VIA"]):
            miss(f"pin {name} has a {words[0]} shape, which the DEF comparison does not read")
    lef_pins[name] = shapes(rects)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", body, re.M | re.S)
obstructed = set(re.findall(r"LAYER (\S+)", obstruction.group(1))) if obstruction else set()

# ROUTED LAYOUT
# The PINS section of the DEF, with each pin's shapes moved to its placed
# location and orientation.
units = None
die = None
def_pins = {}
def_uses = {}
with open(def_file) as source:
    for line in source:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("DIEAREA"):
            die = [float(value) for value in re.findall(r"-?\d+", line)]
        elif line.startswith("PINS "):
            break
    text = []
    for line in source:
        if line.startswith("END PINS"):
            break
        text.append(line)
    else:
        sys.exit(f"MISS {def_file} has no end of PINS")
if units is None or die is None or len(die) != 4:
    sys.exit(f"MISS {def_file} has no units or die area")

turns = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, 1, 1, 0), "FW": (0, -1, -1, 0)}
for entry in " ".join(line.strip() for line in text).split(" ;"):
    words = entry.split()
    if not words:
        continue
    if words[0] != "-":
        sys.exit(f"MISS unparsed DEF pin entry: {entry[:80]}")
    name = words[1]
    use = re.search(r"\+ USE (\w+)", entry)
    def_uses[name] = use.group(1) if use else "SIGNAL"
    rects = def_pins.setdefault(name, [])
    for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
        place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            miss(f"DEF pin {name} is not placed")
            continue
        x, y = float(place.group(1)), float(place.group(2))
        a, b, c, d = turns[place.group(3)]
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            corners = [(a * px + b * py + x, c * px + d * py + y) for px, py in ((float(x1), float(y1)), (float(x2), float(y2)))]
            xs = sorted(point[0] / units for point in corners)
            ys = sorted(point[1] / units for point in corners)
            rects.append((layer, [xs[0], ys[0], xs[1], ys[1]]))
        if re.search(r"\+ (?:POLYGON|VIA) ", port):
            miss(f"DEF pin {name} has a polygon or via shape, which the comparison does not read")
def_pins = {name: shapes(rects) for name, rects in def_pins.items()}

# OUTLINE
width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
if die[0] != 0 or die[1] != 0:
    miss(f"die starts at ({die[0] / units}, {die[1] / units}), not at the origin")
if (round(float(size.group(1)), 3), round(float(size.group(2)), 3)) != (round(width, 3), round(height, 3)):
    miss(f"LEF size {size.group(1)} x {size.group(2)} um against the die {width:.3f} x {height:.3f} um")
if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
    miss(f"LEF origin {origin.group(1)} {origin.group(2)}")

# PINS
for name in sorted(set(lef_pins) | set(def_pins)):
    if name not in lef_pins:
        miss(f"pin {name} is in the DEF, not in the LEF")
    elif name not in def_pins:
        miss(f"pin {name} is in the LEF, not in the DEF")
    elif lef_pins[name] != def_pins[name]:
        only_lef = [shape for shape in lef_pins[name] if shape not in def_pins[name]]
        only_def = [shape for shape in def_pins[name] if shape not in lef_pins[name]]
        miss(f"pin {name} differs: LEF {only_lef[:2]} against DEF {only_def[:2]}")
    elif lef_uses.get(name, "SIGNAL") != def_uses.get(name, "SIGNAL"):
        miss(f"pin {name} is {lef_uses.get(name)} in the LEF and {def_uses.get(name)} in the DEF")

# LAYERS
# Signals on Metal1 to Metal5, supplies on TopMetal1, obstructions on all six
# and nothing on TopMetal2.
owned = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
for name, pin in lef_pins.items():
    allowed = {"TopMetal1"} if lef_uses.get(name) in ("POWER", "GROUND") else owned - {"TopMetal1"}
    for layer in sorted({layer for layer, _ in pin} - allowed):
        miss(f"pin {name} has a shape on {layer}")
supplies = sorted(name for name, use in lef_uses.items() if use in ("POWER", "GROUND"))
if supplies != ["VDD", "VSS"]:
    miss(f"supply pins are {supplies}, not VDD and VSS")
if obstructed != owned:
    miss(f"obstructions on {sorted(obstructed)}, not on {sorted(owned)}")
if "TopMetal2" in lef:
    miss("the abstract has something on TopMetal2")

signals = sum(1 for name in lef_pins if lef_uses.get(name) not in ("POWER", "GROUND"))
print(f"{design}: {width:.2f} x {height:.2f} um, {len(lef_pins)} pins ({signals} signal), "
      f"{sum(len(pin) for pin in lef_pins.values())} pin shapes, {len(misses)} misses")
sys.exit(1 if misses else 0)
