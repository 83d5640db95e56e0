import collections
import os
import re
import sys

netlist, first, second = sys.argv[1], int(sys.argv[2]), int(sys.argv[3])

with open(netlist) as source:
    text = source.read()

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
# A chain runs from scan_in through the scan input of each flop, past
# buffers, delay cells and inverter pairs that the layout added.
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


# SWAP
# The flop a third of the way down the first chain and the one two thirds
# down the second trade scan inputs, so both chains change length.
chosen = [chain(first), chain(second)]
if min(len(flops) for flops in chosen) < 3:
    sys.exit(f"chains {first} and {second} could not be traced in {netlist}")
lengths = [len(flops) for flops in chosen]
chosen = [chosen[0][lengths[0] // 3], chosen[1][2 * lengths[1] // 3]]
spans = []
for name in chosen:
    start = instances[name][2]
    spans.append(re.compile(r"\.SCD\((.*?)\)(?=\s*[,)])", re.S).search(text, start))
spans.sort(key=lambda span: span.start())
text = (text[:spans[0].start(1)] + spans[1][1] + text[spans[0].end(1):spans[1].start(1)]
        + spans[0][1] + text[spans[1].end(1):])

temporary = netlist + ".planted"
with open(temporary, "w") as result:
    result.write(text)
os.replace(temporary, netlist)
print(f"scan inputs swapped: {chosen[0]} of chain {first} ({lengths[0]} flops) and {chosen[1]} of chain {second} ({lengths[1]} flops)")
