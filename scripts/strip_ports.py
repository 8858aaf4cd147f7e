#!/usr/bin/env python3
# ============================================================================
# strip_ports.py
# Turns output ports of a netlist's top into wires
# ============================================================================

# Usage: strip_ports.py IN.v OUT.v TOP PORT...
import re
import sys

source, target, top, *ports = sys.argv[1:]
text = open(source).read()

start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
if not start:
    sys.exit(f"strip_ports: module {top} not found in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]

for port in ports:
    name = re.escape(port)
    header, rest = body.split(";", 1)
    header, count = re.subn(r"(\(\s*|,\s*)" + name + r"(\s*(?=[,)]))", lambda m: m.group(1), header)
    header = re.sub(r",\s*,", ",", header)
    header = re.sub(r"\(\s*,", "(", header)
    header = re.sub(r",\s*\)", ")", header)
    rest, declared = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)" + name + r"\s*;", r"wire\1" + port + ";", rest)
    if count != 1 or declared != 1:
        sys.exit(f"strip_ports: port {port} of {top} not found once")
    body = header + ";" + rest

open(target, "w").write(text[:start.start()] + body + text[end:])
print(f"strip_ports: {len(ports)} port(s) of {top} turned into wires")
