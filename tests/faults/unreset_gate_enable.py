"""Takes the reset off a register that feeds one clock gate's enable."""
import collections
import os
import re
import sys

netlist, gate = sys.argv[1], sys.argv[2]

with open(netlist) as source:
    text = source.read()

# CONNECTIONS
OUTPUTS = ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")
instances = {}
driver = {}
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", match[3], re.S)}
    name = match[2][1:] if match[2].startswith("\\") else match[2]
    instances[name] = (match[1], pins, match.start(3), match.end(3))
    for pin in OUTPUTS:
        if pin in pins:
            driver[pins[pin]] = name


def is_flop(cell):
    return re.match(r"sg13g2_s?dfr", cell) is not None


tie_high = {pins["L_HI"] for cell, pins, _, _ in instances.values() if cell == "sg13g2_tiehi"}

if gate not in instances or not re.match(r"sg13g2_s?lgcp", instances[gate][0]):
    sys.exit(f"no clock gate {gate} in {netlist}")

# SOURCES
# Breadth first from a net through every cell but flops, so the first flops
# found are the nearest ones.
def sources_of(net):
    seen = set()
    queue = collections.deque([(net, 0)])
    found = []
    while queue:
        net, depth = queue.popleft()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name = driver[net]
        cell, pins, _, _ = instances[name]
        if is_flop(cell):
            found.append((depth, name))
            continue
        for pin, other in pins.items():
            if pin not in OUTPUTS:
                queue.append((other, depth + 1))
    return found


# A register that holds its value (its own output among the sources of its
# D) keeps an unknown through the reset, where one that loads known values
# in every cycle would lose it in the first clock of the reset. The nearest
# such register is taken, else the nearest of any.
def holds(name):
    return any(source == name for _, source in sources_of(instances[name][1]["D"]))


sources = sources_of(instances[gate][1]["GATE"])
reset = [(not holds(name), depth, name) for depth, name in sources
         if instances[name][1].get("RESET_B") not in tie_high]
if not reset or not tie_high:
    sys.exit(f"no register with a reset drives the enable of {gate}")
_, depth, flop = min(reset)

# PLANT
cell, pins, start, end = instances[flop]
body = text[start:end]
body, count = re.subn(r"\.RESET_B\((.*?)\)", f".RESET_B({sorted(tie_high)[0]})", body, count=1, flags=re.S)
if count != 1:
    sys.exit(f"no RESET_B on {flop}")
text = text[:start] + body + text[end:]

temporary = netlist + ".planted"
with open(temporary, "w") as sink:
    sink.write(text)
os.replace(temporary, netlist)
print(f"{flop} ({cell}), {depth} cells before the enable of {gate}, has lost its reset")
print(f"registers driving the enable: {len(sources)}, {len(reset)} with a reset")
