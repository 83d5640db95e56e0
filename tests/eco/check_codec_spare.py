"""Checks the trial change on a codec spare (make trial-codec-spare).

Reads the change stage's report and routed netlist in the trial's folder.
Passes when the new register sits on a spare flop on codec_clk, that flop's
spare clock gate has its enable on a tie-high cell, and the stage reported
setup and hold of the change's endpoints at or above zero in both modes at
both corners. Prints MISS for each failure and exits non-zero on any.
"""
import re
import sys
from pathlib import Path

folder = Path(sys.argv[1])
misses = []

try:
    report = (folder / "reports" / "change.rpt").read_text()
    netlist = (folder / "6_final.v").read_text()
except OSError as error:
    sys.exit(f"MISS the trial's report or netlist can't be read: {error}")

# THE REGISTER
taken = re.findall(r"^\s*register (\S+)\s+on (\S+), clock (\S+), beside (\S+)$", report, re.M)
if len(taken) != 1:
    misses.append(f"expected one new register in the report, found {len(taken)}")
else:
    name, flop, clock, model = taken[0]
    if clock != "codec_clk":
        misses.append(f"register {name} is on {clock}, not codec_clk")
    match = re.fullmatch(r"(spare_\w+?_\d+)_flop_\d+", flop)
    if not match:
        misses.append(f"register {name} is on {flop}, which is not a codec spare flop")
    else:
        gate = match.group(1) + "_gate"
        instance = re.search(r"\b\w+\s+\\?" + re.escape(gate) + r"\s*\((.*?)\);", netlist, re.S)
        enable = re.search(r"\.GATE\(\s*\\?(\S+?)\s*\)", instance.group(1)) if instance else None
        if not enable:
            misses.append(f"spare gate {gate} or its GATE pin is not in the netlist")
        else:
            net = re.escape(enable.group(1))
            driver = re.search(r"\bsg13g2_(tiehi|tielo)\s+\S+\s*\([^;]*\.L_(?:HI|LO)\(\s*\\?" + net + r"\s*\)", netlist)
            if not driver or driver.group(1) != "tiehi":
                kind = driver.group(1) if driver else "no tie cell"
                misses.append(f"spare gate {gate} has its enable on {kind}, so {flop} is not clocked")
            else:
                print(f"register {name} on {flop} ({clock}, beside {model}); {gate} enabled by a tie-high")

# TIMING OF THE CHANGE
rows = re.findall(r"^(func|shift)\s+(slow|fast)\s+setup wns.*the change's endpoints: setup\s+(\S+), hold\s+(\S+) ns$", report, re.M)
if len(rows) != 4:
    misses.append(f"expected 4 timing lines (2 modes, 2 corners), found {len(rows)}")
for mode, corner, setup, hold in rows:
    print(f"{mode} {corner}: the change's endpoints setup {setup} ns, hold {hold} ns")
    if float(setup) < 0 or float(hold) < 0:
        misses.append(f"{mode} {corner}: setup {setup} or hold {hold} ns below zero")

for text in misses:
    print("MISS", text)
sys.exit(1 if misses else 0)
