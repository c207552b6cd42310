#!/usr/bin/env python3
# ==============================================================================
# break_chain.py : Netlist copy with one scan input reconnected
# ==============================================================================

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: break_chain.py NETLIST BROKEN_NETLIST")

try:
    text = open(sys.argv[1]).read()
except OSError as error:
    sys.exit(f"break_chain.py: {error}")
scan_pins = list(re.finditer(r"\.SCD\(\s*([^()]*?)\s*\)", text))
if len(scan_pins) < 3:
    sys.exit(f"break_chain.py: {sys.argv[1]} has {len(scan_pins)} scan inputs")

# The middle scan input in file order takes the net of the one a third of the
# file further on, so one chain is cut and spliced onto another point.
target = scan_pins[len(scan_pins) // 2]
source = scan_pins[(len(scan_pins) // 2 + len(scan_pins) // 3) % len(scan_pins)]
if target.group(1) == source.group(1):
    sys.exit("break_chain.py: both scan inputs share one net")

net = source.group(1)
if net.startswith("\\"):
    net += " "
broken = text[:target.start()] + f".SCD({net})" + text[target.end():]
open(sys.argv[2], "w").write(broken)
print(f"break_chain.py: .SCD({target.group(1)}) reconnected to {source.group(1)} "
      f"at character {target.start()}")
