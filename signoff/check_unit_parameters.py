"""The parameter values that each proved unit gets in the design.

The unit proofs read each unit alone, at the parameter values that its
module declares. They stand for the design only where every instance of
the unit in the elaborated design has those values. This check elaborates
the revision's RTL twice with Yosys's SystemVerilog front end, with the
proved units kept as black boxes, so that each of their instances keeps
the parameter values that it was given:

* the design itself, from its top, and
* a wrapper that instantiates each proved unit once with no override,
  which gives the declared values.

It fails on any instance whose values differ from the declared ones, on a
proved unit that the design does not instantiate, and on any elaboration
that does not run.

Usage: check_unit_parameters.py DESIGN.json LIBERTY... -- UNIT...
"""
import json
import os
import subprocess
import sys
import tempfile


def fail(message):
    print(f"MISS {message}")
    sys.exit(1)


def elaborate(files, top, units, liberty_paths, work, name, label):
    """Elaborates FILES from TOP with UNITS as black boxes, and returns the
    cells of the units with their parameters: {instance path: (unit, {name: value})}."""
    netlist = f"{work}/{name}.json"
    script = "\n".join(
        [f"read_liberty -lib {path}" for path in liberty_paths]
        + ["read_slang --ignore-assertions --top " + top + " "
           + " ".join(f"--blackboxed-module {unit}" for unit in units) + " " + " ".join(files),
           f"hierarchy -top {top}",
           f"write_json {netlist}"])
    with open(f"{work}/{name}.ys", "w") as handle:
        handle.write(script + "\n")
    try:
        run = subprocess.run(["yosys", "-q", "-l", f"{work}/{name}.log", "-s", f"{work}/{name}.ys"],
                             capture_output=True, text=True)
    except FileNotFoundError:
        fail("yosys is not installed, so the RTL cannot be elaborated")
    if run.returncode != 0 or not os.path.isfile(netlist):
        log = open(f"{work}/{name}.log").read() if os.path.isfile(f"{work}/{name}.log") else run.stderr
        fail(f"the {label} could not be elaborated:\n{log[-2000:]}")
    design = json.load(open(netlist))
    found = {}
    for module_name, module in design["modules"].items():
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] in units:
                path = cell_name if module_name == top else f"{module_name}/{cell_name}"
                found[path] = (cell["type"], cell.get("parameters", {}))
    return found


def main():
    arguments = sys.argv[1:]
    if "--" not in arguments:
        fail("usage: check_unit_parameters.py DESIGN.json LIBERTY... -- UNIT...")
    split = arguments.index("--")
    design_path, liberty_paths, units = arguments[0], arguments[1:split], arguments[split + 1:]
    if not units:
        fail("no proved unit was named")
    design = json.load(open(design_path))
    top, files = design["top"], design["files"]
    for name in files:
        if not os.path.isfile(name):
            fail(f"RTL file {name} of {design_path} is missing")

    with tempfile.TemporaryDirectory() as work:
        wrapper_top = "unit_parameter_defaults"
        wrapper = f"{work}/{wrapper_top}.sv"
        with open(wrapper, "w") as handle:
            handle.write(f"module {wrapper_top};\n")
            for index, unit in enumerate(units):
                handle.write(f"  {unit} u_{index} ();\n")
            handle.write("endmodule\n")
        declared_cells = elaborate(files + [wrapper], wrapper_top, units, liberty_paths, work,
                                   "declared", "wrapper of declared values")
        in_design = elaborate(files, top, units, liberty_paths, work, "design", "design")

    declared = {unit: parameters for unit, parameters in declared_cells.values()}
    for unit in units:
        if unit not in declared:
            fail(f"{unit} gave no instance in the wrapper, so its declared values are unknown")

    misses = 0
    count = {unit: 0 for unit in units}
    unit_misses = {unit: 0 for unit in units}
    for path, (unit, parameters) in sorted(in_design.items()):
        count[unit] += 1
        expected = declared[unit]
        for name in sorted(set(parameters) | set(expected)):
            given, wanted = parameters.get(name), expected.get(name)
            if given != wanted:
                misses += 1
                unit_misses[unit] += 1
                show = lambda value: "none" if value is None else str(int(value, 2)) if set(value) <= {"0", "1"} else value
                print(f"MISS {path} ({unit}): {name} is {show(given)}, declared {show(wanted)}")
    for unit in units:
        if count[unit] == 0:
            misses += 1
            print(f"MISS {unit} is proved but the design does not instantiate it")
        elif unit_misses[unit]:
            print(f"{unit}: {count[unit]} instance(s), {unit_misses[unit]} parameter values not as declared")
        else:
            print(f"{unit}: {count[unit]} instance(s), {len(declared[unit])} parameters, as declared")
    print(f"unit parameters: {len(in_design)} instances of {len(units)} proved units, {misses} misses")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
