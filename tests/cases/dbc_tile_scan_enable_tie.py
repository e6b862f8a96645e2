#!/usr/bin/env python3
# Tied scan enable in the placed tile netlist

# Deliberately bad input: ties the scan enable of one scan flop low in a copy of the placed tile
# netlist, so that flop takes its functional input while the chain shifts. The chain still traces,
# and scripts/scan_shift.py must fail on the pattern it passes.

import re
import sys

with open(sys.argv[1]) as handle:
    text = handle.read()

# Tie SE of the thousandth scan flop low
flops = list(re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S))
if len(flops) < 1000:
    sys.exit(f"only {len(flops)} scan flops in {sys.argv[1]}")
flop = flops[999]
pins = re.sub(r"\.SE\(([^()]*)\)", ".SE(1'b0)", flop.group(2), count=1)
text = text[:flop.start(2)] + pins + text[flop.end(2):]
print(f"SE of {flop.group(1)} tied low")

with open(sys.argv[2], "w") as handle:
    handle.write(text)
