import json
import re
import sys
from pathlib import Path

TOLERANCE = 0.001                       # table total against the run's own total

REGISTER = re.compile(r"sg13g2_s?df")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
SRAM = re.compile(r"RM_IHPSG13_")
BUFFER = re.compile(r"sg13g2_(buf|inv)_")
CLOCK_NAME = re.compile(r"(clkbuf|clkload|clock_)")
FILL = re.compile(r"sg13g2_(fill|decap)_")
ENGINE_UNIT = re.compile(r"(g_engine\[\d+\]\.u_(?:encoder|decoder))(?:_gate)?\.")
UNITS = ["u_distributor", "g_engine[0].u_encoder", "g_engine[1].u_encoder", "g_engine[2].u_encoder",
         "u_fm_merge", "u_fm_split", "g_engine[0].u_decoder", "g_engine[1].u_decoder", "g_engine[2].u_decoder",
         "u_collector", "u_ctrl", "u_ahb_regs", "clock tree", "other"]
CLASSES = ["registers", "clock tree", "clock gates", "SRAMs", "other logic", "fill and decap"]
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def fail(text):
    sys.exit(f"FAIL {text}")


# INPUT
# The argument is the table itself, a sign-off run's folder, or the name of a
# sign-off configuration under build/signoff.
if len(sys.argv) != 2:
    fail("usage: power_classes.py INSTANCES_TSV | RUN_FOLDER | CONFIG")
given = Path(sys.argv[1])
if given.is_dir():
    table = given / "power" / "instances.tsv"
elif "/" in sys.argv[1] or given.suffix:
    table = given
else:
    table = Path("build/signoff") / sys.argv[1] / "power" / "instances.tsv"
try:
    lines = table.read_text().splitlines()
except OSError as error:
    fail(f"{table} can't be read: {error}")

# TABLE
if not lines or lines[0].split("\t") != COLUMNS:
    fail(f"{table} line 1 is not the header {' '.join(COLUMNS)}")
rows = []
own_total = None
names = set()
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
        fail(f"{table} line {number} can't be parsed: {line!r}")
    try:
        internal, switching, leakage, total = (float(field) for field in fields[2:])
    except ValueError:
        fail(f"{table} line {number} can't be parsed: {line!r}")
    if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
        fail(f"{table} line {number} gives a total that is not the sum of its parts: {line!r}")
    if fields[0].lower() == "total":
        own_total = total
        continue
    if fields[0] in names:
        fail(f"{table} line {number} repeats instance {fields[0]}")
    names.add(fields[0])
    rows.append((fields[0], fields[1], total * 1e3))
if not rows:
    fail(f"{table} holds no instances")

# OWN TOTAL
# The table carries no total of its own, so the run's report beside the power
# folder gives the figure that the sign-off judged.
table_mw = sum(row[2] for row in rows)
references = []
if own_total is not None:
    references.append(("the table's total line", own_total * 1e3))
report = table.parent.parent / "report.json"
if table.parent.name == "power" and report.exists():
    try:
        references.append((str(report), float(json.loads(report.read_text())["figures"]["power_mw"])))
    except (ValueError, KeyError, TypeError) as error:
        fail(f"{report} gives no power_mw figure: {error!r}")
if not references:
    fail(f"{table} has no total line and no report.json beside its folder, so its sum can't be checked")
for source, reference_mw in references:
    if abs(table_mw - reference_mw) > TOLERANCE * abs(reference_mw):
        fail(f"{table} sums to {table_mw:.3f} mW, but {source} gives {reference_mw:.3f} mW")


# SORTING
# The clock tree is found by name, since the table holds no nets. In the base
# layout and in the one with inferred clock gates these names are exactly the
# buffers that a trace from codec_clk and hclk reaches.
def cell_class(name, cell):
    if SRAM.match(cell):
        return "SRAMs"
    if REGISTER.match(cell):
        return "registers"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if BUFFER.match(cell) and CLOCK_NAME.match(name):
        return "clock tree"
    if FILL.match(cell):
        return "fill and decap"
    return "other logic"


def unit_of(name, kind):
    if kind == "clock tree":
        return "clock tree"
    engine = ENGINE_UNIT.match(name)
    if engine:
        return engine.group(1)
    first = name.split(".")[0]
    return first if first in UNITS and "." in name else "other"


by_class = {kind: [0, 0.0] for kind in CLASSES}
by_unit = {unit: [0, 0, 0, 0.0] for unit in UNITS}
for name, cell, power_mw in rows:
    kind = cell_class(name, cell)
    by_class[kind][0] += 1
    by_class[kind][1] += power_mw
    if kind == "fill and decap":
        continue
    unit = by_unit[unit_of(name, kind)]
    unit[0] += 1
    unit[1] += kind == "registers"
    unit[2] += kind == "clock gates"
    unit[3] += power_mw


# TABLES
def print_table(header, body, numeric_from):
    widths = [max(len(str(row[column])) for row in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(width) if column >= numeric_from else str(value).ljust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        return "  ".join(cells).rstrip()

    print(rule)
    print(line(header))
    print(rule)
    for row in body:
        print(line(row))
    print(rule)
    print()


def share(power_mw):
    return f"{100 * power_mw / table_mw:.1f}%"


print(f"Power on the workload: {table_mw:.3f} mW in {len(rows):,} instances ({table}).")
for source, reference_mw in references:
    print(f"The total agrees within 0.1% with {reference_mw:.3f} mW from {source}.")
print()
print("Registers are the flip-flops, clock gates the sg13g2_slgcp and sg13g2_lgcp cells, and the clock tree the")
print("buffers and inverters named clkbuf*, clkload* or clock_*.")
print()
body = [[kind, f"{count:,}", f"{power_mw:.2f}", share(power_mw)] for kind, (count, power_mw) in by_class.items()]
body.append(["total", f"{len(rows):,}", f"{table_mw:.2f}", share(table_mw)])
print_table(["class", "instances", "mW", "share"], body, 1)

print("Units follow the first one or two parts of the instance name. An engine's own clock gate counts with its")
print("unit, the clock tree stands apart, and fill and decap cells are left out.")
print()
body = [[unit, f"{count:,}", f"{registers:,}", f"{gates:,}", f"{power_mw:.2f}", share(power_mw)]
        for unit, (count, registers, gates, power_mw) in by_unit.items()]
totals = [sum(values[index] for values in by_unit.values()) for index in range(4)]
body.append(["total", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2]:,}", f"{totals[3]:.2f}", share(totals[3])])
print_table(["unit", "instances", "registers", "clock gates", "mW", "share"], body, 1)
