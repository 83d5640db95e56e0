import re
import sys

# Removes the middle Metal5 strap of one net from a routed DEF, in place.
layout, net_name = sys.argv[1], sys.argv[2]
lines = open(layout).read().split("\n")
net = None
straps = []
in_special = False
for index, line in enumerate(lines):
    if line.startswith("SPECIALNETS"):
        in_special = True
    elif line.startswith("END SPECIALNETS"):
        in_special = False
    elif in_special:
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
        elif net == net_name and re.search(r"NEW Metal5 \d+ \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s*$", line):
            straps.append(index)
if len(straps) < 3:
    sys.exit(f"{net_name} has {len(straps)} Metal5 straps in {layout}")
removed = straps[len(straps) // 2]
print(f"removed: {lines[removed].strip()}")
del lines[removed]
open(layout, "w").write("\n".join(lines))
