import csv
import os
import re
import sys

base, revision = sys.argv[1:3]
design = "luquillo_fbc"
misses = []


def miss(text):
    misses.append(text)
    if len(misses) <= 40:
        print("MISS", text)


def read(folder, name):
    path = os.path.join(folder, name)
    try:
        return open(path).read()
    except OSError as error:
        sys.exit(f"MISS {path} can't be read: {error}")


# OUTLINE AND PINS OF THE ABSTRACT
def abstract(folder):
    text = read(folder, design + ".lef")
    outline = [" ".join(line.split()) for line in text.splitlines()
               if re.match(r"\s*(SIZE|ORIGIN|FOREIGN|CLASS)\b", line)]
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        pins[name] = [" ".join(line.split()) for line in body.splitlines()
                      if re.match(r"\s*(LAYER|RECT|POLYGON|DIRECTION|USE)\b", line)]
    return outline, pins


def table(folder):
    rows = list(csv.reader(read(folder, design + "_pins.csv").splitlines()))
    if not rows or rows[0][:3] != ["port", "edge", "layer"]:
        sys.exit(f"MISS {folder}: the pin table has no header")
    return rows


base_outline, base_pins = abstract(base)
outline, pins = abstract(revision)
if not base_pins:
    miss(f"{base} has no pins in its abstract")
if outline != base_outline:
    miss(f"outline {outline} against the base's {base_outline}")
for name in sorted(set(base_pins) | set(pins)):
    if name not in pins:
        miss(f"pin {name} is missing from {revision}")
    elif name not in base_pins:
        miss(f"pin {name} is not in the base")
    elif pins[name] != base_pins[name]:
        changed = [line for line in pins[name] if line not in base_pins[name]]
        miss(f"pin {name} differs from the base: {changed[:2]}")

base_rows = table(base)
rows = table(revision)
for number, (row, base_row) in enumerate(zip(rows, base_rows), 1):
    if row != base_row:
        miss(f"pin table row {number}: {','.join(row)} against the base's {','.join(base_row)}")
if len(rows) != len(base_rows):
    miss(f"pin table has {len(rows) - 1} rows against the base's {len(base_rows) - 1}")

if len(misses) > 40:
    print(f"... {len(misses) - 40} more")
print(f"{revision} against {base}: {len(pins)} pins, {len(rows) - 1} pin table rows, {len(misses)} misses")
sys.exit(1 if misses else 0)
