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
# A spare flop in a chain drives the next flop's scan input, which scan_en
# held at 0 leaves unread; that net is tied low in the copy.
for prefix in prefixes:
    pattern = re.compile(r"^[ \t]*\w+[ \t]+\\?" + re.escape(prefix) + r"\S*\s*\([^;]*\);\n", flags=re.M)
    removed = pattern.findall(text)
    if not removed:
        sys.exit(f"no instance named {prefix}* in the netlist")
    text = pattern.sub("", text)
    tied = []
    for instance in removed:
        for net in re.findall(r"\.Q\(\s*(\\\S+\s|[^\s()]+)\s*\)", instance):
            net = net.strip()
            if re.search(r"\(\s*" + re.escape(net) + r"\s*\)", text):
                tied.append(net)
    if tied:
        index = text.rindex("endmodule")
        text = text[:index] + "".join(f" assign {net} = 1'b0;\n" for net in tied) + text[index:]
    sys.stderr.write(f"{len(removed)} instances named {prefix}* left out, {len(tied)} of their outputs tied low\n")
sys.stdout.write(text)
