import re
import sys

# Keeps only a share of one region's rectangles in a placed DEF, in place,
# so that the same cells sit in a smaller region.
layout, region, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(layout).read()
match = re.search(r"(\n\s*- " + re.escape(region) + r" )(.*?)( ;)", text, re.S)
if not match:
    sys.exit(f"region {region} is not in {layout}")
boxes = re.findall(r"\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)", match.group(2))
kept = boxes[:max(1, int(len(boxes) * share))]
print(f"region {region}: {len(kept)} of {len(boxes)} rectangles kept")
text = text[:match.start(2)] + " ".join(kept) + text[match.end(2):]
open(layout, "w").write(text)
