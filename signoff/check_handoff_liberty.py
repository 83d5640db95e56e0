import bisect
import csv
import re
import sys

liberty_file, flat_file, sdc_file, corner = sys.argv[1:5]
misses = []


def miss(text):
    misses.append(text)
    print("MISS", corner, text)


# LIBERTY READER
# A tree of groups, each with its simple and complex attributes, which is all
# that a timing model holds.
class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.values = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    try:
        text = open(path).read()
    except OSError as error:
        sys.exit(f"MISS {corner} {path} can't be read: {error}")
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*(\{|;)|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;|(\}))', re.S)
    root = Group("root", "")
    stack = [root]
    position = 0
    while position < len(text.rstrip()):
        match = token.match(text, position)
        if not match:
            sys.exit(f"MISS {corner} unreadable Liberty at: {text[position:position + 60]!r}")
        position = match.end()
        kind, arguments, end, key, value, close = match.groups()
        if close:
            stack.pop()
        elif key:
            stack[-1].values[key] = value.strip('"')
        elif end == "{":
            group = Group(kind, arguments.strip().strip('"'))
            stack[-1].groups.append(group)
            stack.append(group)
        else:
            stack[-1].values[kind] = arguments.strip()
    if len(stack) != 1:
        sys.exit(f"MISS {corner} unbalanced groups in {path}")
    return root.groups[0]


def numbers(text):
    return [float(value) for value in re.findall(r"-?[0-9.]+(?:e-?[0-9]+)?", text)]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    index = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    low, high = axis[index], axis[index + 1]
    share = (point - low) / (high - low)
    return values[index] + share * (values[index + 1] - values[index])


def lookup(table, templates, point):
    template = templates.get(table.name, {})
    variables = [template.get("variable_1"), template.get("variable_2")]
    axes = [numbers(table.values.get(f"index_{n}", template.get(f"index_{n}", ""))) for n in (1, 2)]
    values = numbers(table.values["values"])
    if table.name == "scalar" or not axes[0]:
        return values[0]
    if not axes[1]:
        return interpolate(axes[0], values, point[variables[0]])
    rows = [values[row * len(axes[1]):(row + 1) * len(axes[1])] for row in range(len(axes[0]))]
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


# CONSTRAINTS
# Output loads and derates of the stand-alone constraints. The model gives
# its delay arcs without derate, so the chip's own derate applies to them
# and is applied here before the comparison.
loads = {}
derates = {"early": [], "late": []}
try:
    sdc_lines = open(sdc_file).readlines()
except OSError as error:
    sys.exit(f"MISS {corner} {sdc_file} can't be read: {error}")
for line in sdc_lines:
    match = re.match(r"set_load\s+(?:-pin_load\s+)?([0-9.]+)\s+\[get_ports \{([^}]+)\}\]", line)
    if match:
        loads[match.group(2)] = float(match.group(1))
    match = re.match(r"set_timing_derate\s+-(early|late)\s+(.*?)([0-9.]+)\s*$", line)
    if match:
        if match.group(2).strip() not in ("", "-cell_delay", "-net_delay"):
            sys.exit(f"MISS {corner} derate that the check cannot apply: {line.strip()}")
        derates[match.group(1)].append(float(match.group(3)))
for side in derates:
    if len(set(derates[side])) > 1:
        sys.exit(f"MISS {corner} {side} derates differ between cells and nets: {derates[side]}")
derate = {side: values[0] if values else 1.0 for side, values in derates.items()}

# MODEL ARCS
# An output pin's own capacitance is the block's wire behind it, which the
# timer adds to the load outside before it looks up a delay.
library = read_liberty(liberty_file)
templates = {group.name: group.values for group in library.find("lu_table_template")}
cells = library.find("cell")
if len(cells) != 1:
    sys.exit(f"MISS {corner} the model holds {len(cells)} cells")
pins = []
for group in cells[0].groups:
    pins += [group] if group.kind == "pin" else group.find("pin") if group.kind == "bus" else []

model = {}
for pin in pins:
    load = loads.get(pin.name)
    for timing in pin.find("timing"):
        kind = timing.values.get("timing_type", "combinational")
        clock = timing.values.get("related_pin")
        if kind in ("setup_rising", "hold_rising"):
            arc = kind.split("_")[0]
            for edge in ("rise", "fall"):
                for table in timing.find(f"{edge}_constraint"):
                    point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0}
                    model[(pin.name, arc, clock, edge)] = lookup(table, templates, point)
        elif kind == "rising_edge":
            arc = "output_min" if "sdf_cond" in timing.values else "output_max"
            if load is None:
                miss(f"{pin.name} has no load in the constraints")
                continue
            factor = derate["early" if arc == "output_min" else "late"]
            for edge in ("rise", "fall"):
                own = float(pin.values.get(f"{edge}_capacitance", pin.values.get("capacitance", 0.0)))
                for table in timing.find(f"cell_{edge}"):
                    point = {"input_net_transition": 0.0, "total_output_net_capacitance": load + own}
                    model[(pin.name, arc, clock, edge)] = factor * lookup(table, templates, point)
        elif kind not in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
            miss(f"{pin.name} has a {kind} arc that the check does not compare")

# COMPARISON
flat = {}
try:
    source = open(flat_file)
except OSError as error:
    sys.exit(f"MISS {corner} {flat_file} can't be read: {error}")
with source:
    for row in csv.DictReader(source):
        flat[(row["port"], row["arc"], row["clock"], row["edge"])] = (float(row["value_ns"]), row["path"])
if not flat:
    miss("flat timing gave no port figures")

worst = {}
for key in sorted(set(model) | set(flat)):
    port, arc, clock, edge = key
    if key not in flat:
        miss(f"{port} {arc} {edge} to {clock}: in the model, not in flat timing")
        continue
    if key not in model:
        miss(f"{port} {arc} {edge} to {clock}: in flat timing ({flat[key][1]}), not in the model")
        continue
    value, path = flat[key]
    error = model[key] - value
    allowed = max(0.005, 0.01 * abs(value))
    if abs(error) > allowed:
        miss(f"{port} {arc} {edge} to {clock}: model {model[key]:.4f} ns, flat {value:.4f} ns at {path}")
    if arc not in worst or abs(error) > abs(worst[arc][0]):
        worst[arc] = (error, port, edge)

for arc, (error, port, edge) in sorted(worst.items()):
    print(f"{corner} {arc:10s} largest difference {error * 1000:+.1f} ps at {port} {edge}")
print(f"{corner}: {len(model)} model arcs, {len(flat)} flat figures, {len(misses)} misses")
sys.exit(1 if misses else 0)
