import json
import sys

# usage: unit_report.py REPORT.json UNIT REFERENCE
# One line for a unit's proof. A proof that compared no output proves
# nothing, so it fails like a difference.
report_file, unit, reference = sys.argv[1:4]
try:
    report = json.load(open(report_file))
except (OSError, ValueError) as error:
    sys.exit(f"MISS unit {unit}: no report of its proof ({error})")

verdict = report.get("verdict", "none")
outputs = report.get("counted", {}).get("outputs_compared", 0)
seconds = report.get("resources", {}).get("wall_s") or 0
if verdict != "EQUIVALENT" or report.get("exit_code") != 0 or not outputs:
    print(f"MISS unit {unit} is not proved equal to {reference}: {verdict}, {outputs} output bits compared")
    for difference in report.get("comparison", {}).get("differences", [])[:8]:
        print(f"  {difference.get('golden')} differs after {difference.get('frames')} clock frames")
    sys.exit(1)
bits = "bit" if outputs == 1 else "bits"
print(f"unit {unit} equals {reference} at its {outputs} output {bits}, {seconds:.1f} s")
