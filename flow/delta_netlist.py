"""Writes a change's synthesized logic as Tcl lists for the spare-cell ECO."""
import re
import sys

source, out = sys.argv[1], sys.argv[2]
text = re.sub(r"/\*.*?\*/", "", open(source).read(), flags=re.S)
text = re.sub(r"//[^\n]*", "", text)

modules = re.findall(r"\bmodule\s+(\w+)", text)
if len(modules) != 1:
    sys.exit(f"{source}: expected one module, found {len(modules)}")
body = text[text.index(";") + 1:text.rindex("endmodule")]


def bits(declaration):
    match = re.match(r"\s*(?:\[(\d+):(\d+)\])?\s*(.+)", declaration)
    high, low, names = match.groups()
    result = []
    for name in (part.strip() for part in names.split(",")):
        if high is None:
            result.append(name)
        else:
            step = 1 if int(high) >= int(low) else -1
            result += [f"{name}[{i}]" for i in range(int(low), int(high) + step, step)]
    return result


ports = {"input": [], "output": []}
cells = []
assigns = []
for statement in (part.strip() for part in body.split(";")):
    if not statement:
        continue
    head = statement.split(None, 1)
    if head[0] in ports:
        ports[head[0]] += bits(head[1])
    elif head[0] == "wire":
        continue
    elif head[0] == "assign":
        match = re.fullmatch(r"assign\s+(\S+)\s*=\s*(\S+)", statement)
        if not match:
            sys.exit(f"{source}: unread statement: {statement}")
        assigns.append((match[1], match[2]))
    else:
        match = re.fullmatch(r"(\w+)\s+(\S+)\s*\((.*)\)", statement, flags=re.S)
        if not match:
            sys.exit(f"{source}: unread statement: {statement}")
        pins = re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", match[3])
        if len(pins) != match[3].count("."):
            sys.exit(f"{source}: unread connection in {match[2]}")
        cells.append((match[2], match[1], pins))


def braced(word):
    return "{" + word + "}"


with open(out, "w") as handle:
    handle.write(f"# Written by flow/delta_netlist.py from {source}.\n")
    handle.write("set delta_inputs {" + " ".join(braced(name) for name in ports["input"]) + "}\n")
    handle.write("set delta_outputs {" + " ".join(braced(name) for name in ports["output"]) + "}\n")
    handle.write("set delta_assigns {\n")
    for target, value in assigns:
        handle.write(f"    {{{braced(target)} {braced(value)}}}\n")
    handle.write("}\nset delta_cells {\n")
    for name, master, pins in cells:
        connections = " ".join(f"{pin} {braced(net)}" for pin, net in pins)
        handle.write(f"    {{{braced(name)} {master} {{{connections}}}}}\n")
    handle.write("}\n")
print(f"{len(cells)} cells, {len(ports['input'])} inputs, {len(ports['output'])} outputs, {len(assigns)} assigns")
