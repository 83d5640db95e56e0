import re
import sys

# usage: drop_ports.py [--instances PREFIX] PORT... < NETLIST > COPY
arguments = sys.argv[1:]
prefixes = []
while arguments and arguments[0] == "--instances":
    prefixes.append(arguments[1])
    arguments = arguments[2:]
ports = arguments
text = sys.stdin.read()
for port in ports:
    name = re.escape(port)
    text = re.sub(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*" + name + r"\s*;\n", "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+" + name + r"(\[[^\]]*\])?\s*=[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r",\s*" + name + r"\s*\)", ")", text, count=1)
    text = re.sub(r"\b" + name + r"\s*,\s*", "", text, count=1)

# Spare cells read nothing that the design drives and drive nothing that it
# reads, so they leave by name; an unread register of any other name stays.
for prefix in prefixes:
    pattern = re.compile(r"^[ \t]*\w+[ \t]+\\?" + re.escape(prefix) + r"\S*\s*\([^;]*\);\n", flags=re.M)
    text, count = pattern.subn("", text)
    if not count:
        sys.exit(f"no instance named {prefix}* in the netlist")
    sys.stderr.write(f"{count} instances named {prefix}* left out\n")
sys.stdout.write(text)
