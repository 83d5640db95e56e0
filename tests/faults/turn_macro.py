import os
import re
import sys

layout, instance, orientation = sys.argv[1], sys.argv[2], sys.argv[3]

# The instance keeps its place and takes the given DEF orientation (N is R0,
# FS is MX), so its pins face the other way.
escaped = instance.replace("[", "\\[").replace("]", "\\]")
with open(layout) as source:
    text = source.read()
entry = re.compile(r"(^\s*- " + re.escape(escaped) + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )(\w+)( ;)", re.M)
match = entry.search(text)
if not match:
    sys.exit(f"{instance} is not in {layout}")
text = text[:match.start()] + match[1] + orientation + match[3] + text[match.end():]

temporary = layout + ".planted"
with open(temporary, "w") as result:
    result.write(text)
os.replace(temporary, layout)
print(f"{instance} turned from {match[2]} to {orientation}")
