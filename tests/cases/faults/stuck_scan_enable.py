#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# stuck_scan_enable.py   Planted fault: one scan flop never shifts
# ----------------------------------------------------------------------------
# Deliberate test bug for the sign-off's fault check. The SE pin of the first
# scan flop in the netlist is tied low, so the chain trace stays whole and
# only the shift simulation can find the fault.

import re
import sys

path = sys.argv[1]
with open(path) as stream:
    lines = stream.readlines()

in_flop = False
for index, line in enumerate(lines):
    if re.match(r"\s*SDFH\w+\s", line):
        in_flop = True
    if in_flop and ".SE(" in line:
        lines[index] = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", line)
        break
else:
    sys.exit(f"stuck_scan_enable: no scan flop in {path}")

with open(path, "w") as stream:
    stream.writelines(lines)
print(f"stuck_scan_enable: SE tied low at line {index + 1} of {path}")
