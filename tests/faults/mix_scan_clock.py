import collections
import os
import re
import sys

netlist, target, source = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])

with open(netlist) as text_file:
    text = text_file.read()

# CONNECTIONS
instances = {}
readers = collections.defaultdict(list)
for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.M | re.S):
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\((.*?)\)(?=\s*[,)]|\s*$)", match[3], re.S)}
    instances[match[2]] = (match[1], pins, match.start(3))
    for pin, net in pins.items():
        if pin not in ("Q", "X", "Y"):
            readers[net].append((match[2], pin))


# CHAINS
def next_flops(net):
    found = []
    for name, pin in readers[net]:
        cell, pins, _ = instances[name]
        if pin == "SCD":
            found.append(name)
        elif pin == "A" and cell.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_inv_")):
            found += next_flops(pins.get("X") or pins["Y"])
    return found


def chain(index):
    flops = []
    net = f"scan_in[{index}]"
    while len(found := next_flops(net)) == 1 and found[0] not in flops:
        flops.append(found[0])
        net = instances[found[0]][1]["Q"]
    return flops


# REWIRE
# The flop halfway down the target chain takes the clock net of the flop
# halfway down the source chain, so that it has neighbours of the old clock
# on both sides.
target_flops, source_flops = chain(target), chain(source)
if min(len(target_flops), len(source_flops)) < 3:
    sys.exit(f"chains {target} and {source} could not be traced in {netlist}")
moved = target_flops[len(target_flops) // 2]
leaf = instances[source_flops[len(source_flops) // 2]][1]["CLK"]
old = instances[moved][1]["CLK"]
if old == leaf:
    sys.exit(f"{moved} is already on {leaf}")
pin = re.compile(r"\.CLK\((.*?)\)(?=\s*[,)])", re.S).search(text, instances[moved][2])
text = text[:pin.start(1)] + leaf + text[pin.end(1):]

temporary = netlist + ".planted"
with open(temporary, "w") as result:
    result.write(text)
os.replace(temporary, netlist)
print(f"clock of {moved} (chain {target}, flop {len(target_flops) // 2} of {len(target_flops)}) "
      f"moved from {old} to {leaf} (chain {source})")
