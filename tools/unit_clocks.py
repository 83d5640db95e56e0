import re
import sys

# usage: unit_clocks.py REFERENCE.v
# Prints the unit's clocks as a list for the job: the inputs that reach the
# clock pin of a register, memory or macro of the reference.
text = open(sys.argv[1]).read()
inputs = set(re.findall(r"^\s*input\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, flags=re.M))
clocks = sorted(set(re.findall(r"\.\w*CLK\(\s*(\w+)\s*\)", text)) & inputs)
if not clocks:
    sys.exit(f"no input of {sys.argv[1]} reaches a clock pin")
print("[" + ", ".join(f"'{clock}'" for clock in clocks) + "]")
