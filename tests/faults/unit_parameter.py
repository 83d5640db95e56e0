"""Plants a unit whose declared parameter value differs from what the top
gives it, in a copy of a revision's source: fbc_collector declares ENGINES
4, while the top still passes 3. A unit proof would then read the unit at
4 engines, which the design does not build.

Usage: unit_parameter.py DESIGN.json OUT_FOLDER
Writes OUT_FOLDER/design.json, whose files are those of DESIGN.json with
the collector's file replaced by the planted copy.
"""
import json
import os
import sys

design_path, out = sys.argv[1:3]
design = json.load(open(design_path))
unit_file = [name for name in design["files"] if os.path.basename(name) == "fbc_collector.sv"]
if len(unit_file) != 1:
    sys.exit(f"MISS fbc_collector.sv is not in {design_path}")
text = open(unit_file[0]).read()
original = "  parameter int ENGINES = 3\n"
if text.count(original) != 1:
    sys.exit("MISS the collector's ENGINES parameter is not where the fault expects it")
os.makedirs(out, exist_ok=True)
planted = os.path.join(out, "fbc_collector.sv")
with open(planted, "w") as handle:
    handle.write(text.replace(original, "  parameter int ENGINES = 4\n"))
design["files"] = [planted if name == unit_file[0] else name for name in design["files"]]
with open(os.path.join(out, "design.json"), "w") as handle:
    json.dump(design, handle)
print(f"{planted}: fbc_collector declares ENGINES 4")
