#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_cells.py   Cells and flops by unit from synthesis
# ----------------------------------------------------------------------------

import re
import sys

rows = {}
module = None
for line in open(sys.argv[1]):
    heading = re.match(r"=== (.+?) ===", line)
    if heading:
        module = heading.group(1)
        rows.setdefault(module, [0, 0])
        continue
    fields = line.split()
    if module is None or len(fields) < 3:
        continue
    if fields[-1] == "cells" and fields[0].isdigit():
        rows[module][0] = int(fields[0])
    elif fields[0].isdigit() and fields[2].startswith("DFF"):
        rows[module][1] += int(fields[0])

if "design hierarchy" not in rows or rows["design hierarchy"][0] == 0:
    sys.exit("unit_cells: no design total in " + sys.argv[1])

# Instances of one module with other parameters are summed under its name
units = {}
for name, (cells, flops) in rows.items():
    if name in ("design hierarchy", "geneve_decap"):
        continue
    base = name.split("$")[0]
    if cells <= 1:
        continue
    units.setdefault(base, [0, 0])
    units[base][0] += cells
    units[base][1] += flops

total, total_flops = rows["design hierarchy"]
print(f"{'unit':<20} {'cells':>8} {'flops':>8} {'share':>7}")
for name, (cells, flops) in sorted(units.items(), key=lambda item: -item[1][0]):
    print(f"{name:<20} {cells:8d} {flops:8d} {100.0 * cells / total:6.1f}%")
top_cells, top_flops = rows.get("geneve_decap", [0, 0])
print(f"{'top level':<20} {top_cells:8d} {top_flops:8d} {100.0 * top_cells / total:6.1f}%")
wrapped = total - top_cells - sum(cells for cells, _ in units.values())
print(f"{'macros, clock gates':<20} {wrapped:8d} {0:8d} {100.0 * wrapped / total:6.1f}%")
print(f"{'all':<20} {total:8d} {total_flops:8d}")
