import sys

# Appends to the shift constraints an input delay on scan_en that leaves its
# tree less time than it needs within the shift cycle.
constraints, delay = sys.argv[1], float(sys.argv[2])
with open(constraints, "a") as target:
    target.write(f"set_input_delay {{*}}$codec_outside -max {delay} [get_ports scan_en]\n")
print(f"scan_en input delay set to {delay} ns in {constraints}")
