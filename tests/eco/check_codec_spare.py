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

# NETLIST
cells = {}
drivers = {}
for master, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", netlist, re.M | re.S):
    pins = dict(re.findall(r"\.(\w+)\(\s*\\?(\S+?)\s*\)", body))
    cells[name] = (master, pins)
    for pin in ("X", "Y", "Q", "GCLK", "L_HI", "L_LO"):
        if pin in pins:
            drivers[pins[pin]] = name
if not cells:
    sys.exit("MISS no kit cell found in the trial's netlist")


def driver(net):
    name = drivers.get(net)
    return (name, cells[name][0]) if name else (None, None)


def tie_kind(net):
    name, master = driver(net)
    return master[len("sg13g2_"):] if master in ("sg13g2_tiehi", "sg13g2_tielo") else None


# THE REGISTER
# The spare gate is found from the flop's clock pin through the leaf
# buffers, so the check holds for any layout's spare names.
taken = re.findall(r"^\s*register (\S+)\s+on (\S+), clock (\S+), beside (\S+)$", report, re.M)
if len(taken) != 1:
    misses.append(f"expected one new register in the report, found {len(taken)}")
else:
    name, flop, clock, model = taken[0]
    master, pins = cells.get(flop, (None, {}))
    if clock != "codec_clk":
        misses.append(f"register {name} is on {clock}, not codec_clk")
    if not flop.startswith("spare_") or not (master or "").startswith("sg13g2_sdfrbpq"):
        misses.append(f"register {name} is on {flop} ({master}), which is not a spare flop")
    elif "CLK" not in pins or "RESET_B" not in pins or "D" not in pins:
        misses.append(f"spare flop {flop} lacks its CLK, RESET_B or D net")
    else:
        gate, gate_master = driver(pins["CLK"])
        while gate_master and gate_master.startswith("sg13g2_buf_"):
            gate, gate_master = driver(cells[gate][1].get("A"))
        if not gate or not gate.startswith("spare_") or gate_master != "sg13g2_slgcp_1":
            misses.append(f"spare flop {flop} is clocked by {gate} ({gate_master}), not by a spare clock gate")
        else:
            enable = tie_kind(cells[gate][1].get("GATE"))
            if enable != "tiehi":
                misses.append(f"spare gate {gate} has its enable on {enable or 'no tie cell'}, so {flop} is not clocked")
            else:
                print(f"register {name} on {flop} ({clock}, beside {model}); {gate} enabled by a tie-high")
        for pin in ("RESET_B", "D"):
            kind = tie_kind(pins[pin])
            if kind:
                misses.append(f"spare flop {flop} still has {pin} on its {kind}")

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
