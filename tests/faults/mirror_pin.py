import os
import re
import sys

layout, pin = sys.argv[1], sys.argv[2]

# A west pin lands on the east edge at the same height, and the other way
# round. Its wire stays where the router left it.
with open(layout) as source:
    text = source.read()
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
left, right = int(die[1]), int(die[3])
entry = re.compile(r"(^\s*- " + re.escape(pin) + r" \+ NET .*?\+ (?:FIXED|PLACED) \( )(-?\d+)( -?\d+ \) \w+ ;)", re.M | re.S)
match = entry.search(text, text.index("\nPINS "))
if not match:
    sys.exit(f"pin {pin} is not in {layout}")
x = left + right - int(match[2])
text = text[:match.start()] + match[1] + str(x) + match[3] + text[match.end():]

temporary = layout + ".planted"
with open(temporary, "w") as result:
    result.write(text)
os.replace(temporary, layout)
print(f"{pin} moved from x = {match[2]} to x = {x}")
