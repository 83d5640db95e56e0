"""Adds a register that nothing reads to a copy of a netlist."""
import re
import sys

source, out, name = sys.argv[1:4]
text = open(source).read()
clock = re.search(r"\.CLK\((\S+?)\)", text)
data = re.search(r"\.D\((\S+?)\)", text)
if not clock or not data:
    sys.exit(f"{source}: no flop to take a clock and data net from")
register = (f" sg13g2_dfrbpq_1 {name} (.D({data[1]}),\n"
            f"    .CLK({clock[1]}),\n"
            f"    .RESET_B(1'b1),\n"
            f"    .Q({name}_q));\n")
wire = f" wire {name}_q;\n"
index = text.rindex("endmodule")
text = text[:index] + wire + register + text[index:]
open(out, "w").write(text)
print(f"{out}: {name} reads {data[1]} on {clock[1]}, and nothing reads it")
