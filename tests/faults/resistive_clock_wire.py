import os
import re
import sys

spef, name, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
net, _, pin = name.partition(":")

# NAME MAP
# A name with a pin (INST:PIN) spoils only the wire into that pin of the
# net that reaches it.
escaped = re.sub(r"([$.\[\]/])", r"\\\1", net)
index = None
with open(spef) as source:
    for line in source:
        if line.startswith("*D_NET"):
            break
        fields = line.split()
        if len(fields) == 2 and fields[1] in (net, escaped):
            index = fields[0]
if index is None:
    sys.exit(f"{net} is not in {spef}")
node = f"{index}:{pin}" if pin else None

# RESISTORS
inside = found = False
target = None
changed = 0
temporary = spef + ".planted"
with open(spef) as source, open(temporary, "w") as result:
    for line in source:
        if line.startswith("*D_NET"):
            inside = found = False
            target = line.split()[1]
        elif line.startswith("*CONN"):
            found = not pin and target == index
        elif line.startswith("*I ") and pin and line.split()[1] == node:
            found = True
        elif line.startswith("*RES"):
            inside = found
        elif line.startswith("*END"):
            inside = False
        elif inside:
            fields = line.split()
            if len(fields) == 4 and (not pin or node in fields[1:3]):
                fields[3] = f"{float(fields[3]) * factor:g}"
                line = " ".join(fields) + "\n"
                changed += 1
        result.write(line)
if not changed:
    os.remove(temporary)
    sys.exit(f"no resistor of {name} was found in {spef}")
os.replace(temporary, spef)
print(f"{changed} resistors of {name} scaled by {factor:g}")
