# Deliberate test bug: one scan flop's SCD is tied low in a copy of the netlist, so the scan flush must fail
# ============================================================================
# cut_scan_chain.py
# Netlist copy with one scan chain cut
# ============================================================================

# Usage: python3 cut_scan_chain.py NETLIST COPY [INDEX]
# Ties the SCD pin of the INDEX-th scan flop in file order (8000 by default)
# to 1'b0, which cuts whichever chain holds that flop.

import re
import sys

source, copy = sys.argv[1], sys.argv[2]
index = int(sys.argv[3]) if len(sys.argv) > 3 else 8000

with open(source) as handle:
    text = handle.read()

pins = list(re.finditer(r"\.SCD\((\\\S+\s*|[^()]*)\)", text))
pin = pins[index]
start = text.rfind(";", 0, pin.start()) + 1
instance = text[start:pin.start()].split("(")[0].split()[-1]
text = text[:pin.start()] + ".SCD(1'b0)" + text[pin.end():]

with open(copy, "w") as handle:
    handle.write(text)
print(f"cut: SCD of {instance} (was {pin.group(1).strip()}) tied to 1'b0")
