import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Flop and latch cells of the RTL after elaboration
RTL_REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr", "$sr", "$ff",
}

# Synthesis names a register after its RTL bit with the kind of flop appended
# (credits[1]$_DFF_PN1_). Scan flops and the router's cells keep that name.
KIND_SUFFIX = re.compile(r"\$_[A-Z]+_[A-Z0-9]+_$")

# flow/spares.tcl names the flops of a spare cluster CLUSTER_flop_N.
SPARE_FLOP = re.compile(r"spare_\w+_flop_\d+$")


def fail(message):
    print(f"MISS {message}")
    sys.exit(1)


# LIBERTY
def liberty_kinds(paths):
    kinds = {}
    header = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', re.M)
    for path in paths:
        text = open(path).read()
        starts = list(header.finditer(text))
        if not starts:
            fail(f"{path} holds no cell")
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            if "clock_gating_integrated_cell" in body:
                kind = "clock gate"
            elif re.search(r"\b(ff|ff_bank|latch|latch_bank)\s*\(", body):
                kind = "register"
            else:
                kind = "other"
            kinds[match[1]] = kind
    return kinds


# RTL REGISTERS
# The RTL is elaborated on its own, with the kit's cells and the SRAM as
# black boxes, and arrays mapped to one register per word, so that every
# register bit of the RTL carries the name that synthesis gives its flop.
def rtl_registers(design_path, liberty_paths):
    design = json.load(open(design_path))
    top = design["top"]
    files = design["files"]
    for name in files:
        if not os.path.isfile(name):
            fail(f"RTL file {name} of {design_path} is missing")
    includes = " ".join(f"-I {folder}" for folder in design.get("inc", []))

    with tempfile.TemporaryDirectory() as work:
        elaborated = f"{work}/rtl.json"
        script = "\n".join(
            [f"read_liberty -lib {path}" for path in liberty_paths]
            + [f"read_slang --ignore-assertions {includes} --top {top} {' '.join(files)}",
               f"hierarchy -top {top}",
               "proc",
               "flatten",
               "memory_collect",
               "memory_map",
               f"write_json {elaborated}"])
        with open(f"{work}/rtl.ys", "w") as handle:
            handle.write(script + "\n")
        try:
            run = subprocess.run(["yosys", "-q", "-l", f"{work}/yosys.log", "-s", f"{work}/rtl.ys"],
                                 capture_output=True, text=True)
        except FileNotFoundError:
            fail("yosys is not installed, so the RTL cannot be elaborated")
        if run.returncode != 0 or not os.path.isfile(elaborated):
            log = open(f"{work}/yosys.log").read().splitlines() if os.path.isfile(f"{work}/yosys.log") else []
            errors = [line for line in log if "error" in line.lower()] or log[-20:]
            print("\n".join(errors[:20]) or run.stderr[-2000:])
            fail(f"the RTL of {design_path} did not elaborate")
        modules = json.load(open(elaborated))["modules"]

    if top not in modules:
        fail(f"the elaborated RTL has no module {top}")
    module = modules[top]

    # A register array that the RTL writes by element is driven by one cell
    # per element (buffer_data[1]), and synthesis names its bits by element
    # and bit (buffer_data[1][5]). A packed array is named by its flat index
    # instead (entry_data[37]). An unpacked array that the RTL resets in a
    # loop is elaborated as one flat signal whose bit order is not that of its
    # elements, so only the element names hold there. Where the flat order
    # matches the elements (packed arrays, and unpacked ones of a single
    # element) both names are taken.
    nets = module["netnames"]
    arrays = defaultdict(dict)
    for cell_name, cell in module["cells"].items():
        if cell["type"] in RTL_REGISTER_TYPES and cell_name.startswith("$driver$"):
            element = cell_name[len("$driver$"):]
            if element not in nets:
                base = re.sub(r"(\[\d+\])+$", "", element)
                arrays[base][cell_name] = element

    elements = {}
    flat = set()
    for base, members in arrays.items():
        bits = nets[base]["bits"] if base in nets else []
        in_order = bool(bits) and not nets[base].get("upto")
        for cell_name, element in members.items():
            index = re.fullmatch(r"\[(\d+)\]", element[len(base):])
            output = module["cells"][cell_name]["connections"]["Q"]
            start = int(index[1]) * len(output) if index else -1
            if start < 0 or bits[start:start + len(output)] != output:
                in_order = False
        if not in_order:
            flat.add(base)
        elements.update(members)

    names = defaultdict(list)
    for name, net in nets.items():
        if net.get("hide_name") or name in flat:
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for position, bit in enumerate(bits):
            if isinstance(bit, str):
                continue
            index = offset + (len(bits) - 1 - position if net.get("upto") else position)
            names[bit].append(f"{name}[{index}]")
            # A one-bit signal has no index in the netlist, whether declared
            # with a range or not.
            if len(bits) == 1:
                names[bit].append(name)

    registers = {}
    cells = 0
    unnamed = []
    for cell_name, cell in module["cells"].items():
        if cell["type"] not in RTL_REGISTER_TYPES:
            continue
        cells += 1
        if "Q" not in cell["connections"]:
            fail(f"RTL register {cell_name} of type {cell['type']} has no Q")
        output = cell["connections"]["Q"]
        for position, bit in enumerate(output):
            key = (cell_name, position)
            candidates = list(names[bit]) if not isinstance(bit, str) else []
            if cell_name in elements:
                element = elements[cell_name]
                candidates.append(element if len(output) == 1 else f"{element}[{position}]")
            if not candidates:
                unnamed.append(key)
            for name in candidates:
                registers.setdefault(name, key)
    return registers, cells, unnamed


# NETLIST
# Statements end at a semicolon outside escaped names, which end at white
# space.
def netlist_instances(path, top):
    if not os.path.isfile(path):
        fail(f"netlist {path} is missing")
    text = open(path).read()
    start = re.search(rf"^\s*module\s+{re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"{path} has no module {top}")
    end = text.find("endmodule", start.end())
    if end < 0:
        fail(f"{path}: module {top} has no endmodule")
    body = text[start.end():end]

    statements = []
    current = []
    for token in re.finditer(r"\\\S+\s|;|[^;\\]+|\\", body):
        piece = token[0]
        if piece == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(piece)
    if "".join(current).strip():
        fail(f"{path}: text after the last statement of {top}")

    instance = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.S)
    declaration = re.compile(r"(input|output|inout|wire|assign|supply0|supply1|tri)\b")
    instances = []
    for number, statement in enumerate(statements[1:], start=1):
        if not statement or declaration.match(statement):
            continue
        match = instance.match(statement)
        if not match:
            fail(f"{path}: statement {number} of {top} is not understood: {statement[:120]}")
        name = match[2]
        if name.startswith("\\"):
            name = name[1:]
        instances.append((match[1], name))
    return instances


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: check_registers.py DESIGN_JSON NETLIST LIBERTY...")
    design_path, netlist_path = sys.argv[1:3]
    liberty_paths = sys.argv[3:]
    for path in [design_path] + liberty_paths:
        if not os.path.isfile(path):
            fail(f"input {path} is missing")

    kinds = liberty_kinds(liberty_paths)
    top = json.load(open(design_path))["top"]
    registers, rtl_cells, unnamed = rtl_registers(design_path, liberty_paths)
    if not registers:
        fail(f"no register found in the RTL of {design_path}")
    if unnamed:
        cell, position = unnamed[0]
        fail(f"{len(unnamed)} register bits of the RTL have no name, the first bit {position} of {cell}")

    instances = netlist_instances(netlist_path, top)
    unknown = sorted({master for master, name in instances if master not in kinds})
    if unknown:
        fail(f"{netlist_path}: cells of no library given: {' '.join(unknown[:10])}")

    # MAPPING
    misses = []
    taken = {}
    spares = 0
    netlist_registers = 0
    for master, name in instances:
        if kinds[master] != "register":
            continue
        netlist_registers += 1
        if SPARE_FLOP.match(name):
            spares += 1
            continue
        source = KIND_SUFFIX.sub("", name).replace("/", ".")
        key = registers.get(source)
        if key is None:
            misses.append(f"MISS {name} ({master}) maps to no register of the RTL and is not a spare")
        elif key in taken:
            misses.append(f"MISS {name} ({master}) maps to {source}, which {taken[key]} already stands for")
        else:
            taken[key] = name

    rtl_bits = len(set(registers.values()))
    for line in misses[:50]:
        print(line)
    if len(misses) > 50:
        print(f"... and {len(misses) - 50} more")
    print(f"RTL: {rtl_bits} register bits in {rtl_cells} cells, {rtl_bits - len(taken)} of them not in the netlist")
    print(f"registers: {netlist_registers} in the netlist, {len(taken)} of the RTL, {spares} spares, {len(misses)} missing")
    sys.exit(1 if misses or netlist_registers == 0 else 0)


if __name__ == "__main__":
    main()
