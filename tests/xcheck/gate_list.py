"""Writes the clock gates of a netlist as a module for the netlist reset check."""
import re
import sys

netlist, out = sys.argv[1], sys.argv[2]
cells = sys.argv[3:] or ["sg13g2_slgcp_1", "sg13g2_lgcp_1"]

with open(netlist) as source:
    text = source.read()

pattern = re.compile(r"^\s*(" + "|".join(map(re.escape, cells)) + r")\s+(\\\S+|\S+)\s*\(", re.M)
names = [match[2] for match in pattern.finditer(text)]
if not names:
    sys.exit(f"no instance of {', '.join(cells)} in {netlist}")


def reference(name, pin):
    # An escaped name ends at white space, which must stand before the dot.
    return f"xcheck_net_tb.dut.{name} .{pin}" if name.startswith("\\") else f"xcheck_net_tb.dut.{name}.{pin}"


lines = [
    f"// Written by tests/xcheck/gate_list.py from {netlist}: {len(names)} clock gates.",
    "module xcheck_net_gates;",
    f"  localparam int COUNT = {len(names)};",
    "  wire [COUNT-1:0] en;",
    "  wire [COUNT-1:0] gclk;",
]
for index, name in enumerate(names):
    lines.append(f"  assign en[{index}] = {reference(name, 'GATE')};")
    lines.append(f"  assign gclk[{index}] = {reference(name, 'GCLK')};")
lines.append("  function automatic string name(int index);")
lines.append("    case (index)")
for index, name in enumerate(names):
    plain = name[1:] if name.startswith("\\") else name
    lines.append(f'      {index}: return "{plain}";')
lines.append('      default: return "?";')
lines.append("    endcase")
lines.append("  endfunction")
lines.append("endmodule")

with open(out, "w") as sink:
    sink.write("\n".join(lines) + "\n")
print(f"{len(names)} clock gates")
