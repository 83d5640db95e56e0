import os
import re
import sys

reports, revision = sys.argv[1:3]
corners = sys.argv[3:]
bounded_corner = "slow_1p08V_125C"
match_max = 0.050                     # revision mean against the base mean
port_skew_max = 0.3                   # port registers against their own revision's mean
misses = 0


def miss(text):
    global misses
    misses += 1
    print("MISS", text)


# SESSION FIGURES
patterns = {
    "mean": r"^codec_clk mean ([0-9.]+) ns at (\d+) register clock pins$",
    "stated": r"^codec_clk stated ([0-9.]+) ns$",
    "ports": r"^port registers (\d+), worst ([-+][0-9.]+) ns at (\S+)$",
}


def figures(label, log, corner):
    path = os.path.join(reports, f"{log}_{corner}.log")
    try:
        text = open(path).read()
    except OSError as error:
        miss(f"{path} can't be read: {error}")
        return None
    for line in text.splitlines():
        if line.startswith("MISS"):
            miss(f"{label} {corner}: {line[5:]}")
    found = {}
    for key, pattern in patterns.items():
        match = re.search(pattern, text, re.M)
        if not match:
            miss(f"{path} has no {key} line")
            return None
        found[key] = match.groups()
    return {
        "mean": float(found["mean"][0]),
        "stated": float(found["stated"][0]),
        "worst": float(found["ports"][1]),
        "worst_pin": found["ports"][2],
    }


# COMPARISON
if bounded_corner not in corners:
    miss(f"{bounded_corner} was not run, so the clock match is unchecked")
for corner in corners:
    base = figures("base", "check_handoff_clock_base", corner)
    other = figures(revision, "check_handoff_clock", corner)
    if base is None or other is None:
        continue
    bounded = corner == bounded_corner
    note = "" if bounded else "  reported, not bounded"
    for key, title in (("mean", "codec_clk mean"), ("stated", "stated mean")):
        difference = other[key] - base[key]
        print(f"{title:<15} {corner:<16} base {base[key]:.3f} ns  {revision} {other[key]:.3f} ns"
              f"  difference {difference:+.3f} ns{note}")
        if bounded and abs(difference) > match_max:
            miss(f"{title} of the {revision} at {corner} is {difference:+.3f} ns off the base, over {match_max:.3f} ns")
    print(f"{'port registers':<15} {corner:<16} base worst {base['worst']:+.3f} ns"
          f"  {revision} worst {other['worst']:+.3f} ns{note}")
    checked = [("base", base)] if revision == "base" and other == base else [("base", base), (revision, other)]
    for label, measured in checked:
        if bounded and abs(measured["worst"]) > port_skew_max:
            miss(f"port register {measured['worst_pin']} of the {label} at {corner} is {measured['worst']:+.3f} ns"
                 f" off its own mean, over {port_skew_max:.1f} ns")

print(f"clock match of the {revision} against the base: {misses} {'miss' if misses == 1 else 'misses'}")
sys.exit(1 if misses else 0)
