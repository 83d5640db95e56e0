import re
import sys

ports = sys.argv[1:]
text = sys.stdin.read()
for port in ports:
    name = re.escape(port)
    text = re.sub(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*" + name + r"\s*;\n", "", text, flags=re.M)
    text = re.sub(r"^\s*assign\s+" + name + r"(\[[^\]]*\])?\s*=[^;]*;\n", "", text, flags=re.M)
    text = re.sub(r",\s*" + name + r"\s*\)", ")", text, count=1)
    text = re.sub(r"\b" + name + r"\s*,\s*", "", text, count=1)
sys.stdout.write(text)
