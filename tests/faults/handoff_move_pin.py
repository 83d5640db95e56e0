import re
import sys

# Deliberate test bug: one pin of the abstract is moved along its edge.
lef_file, pin, step = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(lef_file).read()
section = re.search(r"^  PIN " + re.escape(pin) + r"\n.*?^  END " + re.escape(pin) + r"\n", text, re.M | re.S)
if not section:
    sys.exit(f"no pin {pin} in {lef_file}")


def move(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1 + step:.3f} {y1:.3f} {x2 + step:.3f} {y2:.3f} ;"


moved = re.sub(r"(RECT\s+)([-0-9. ]+?)\s*;", move, section.group(0))
open(lef_file, "w").write(text[:section.start()] + moved + text[section.end():])
