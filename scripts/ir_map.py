#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py   Picture of a rail's static drop from a voltage table
# ----------------------------------------------------------------------------
# Usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT.ppm
# Each pin's drop from the supply (or rise above ground for a ground net) is
# binned on a 1 um grid, the worst pin of a bin gives its colour, and the
# picture runs from blue (no drop) to red (the worst drop).

import csv
import sys

import numpy as np

table, supply, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]

xs, ys, drops = [], [], []
with open(table) as file:
    for row in csv.DictReader(file):
        voltage = float(row["Voltage"])
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        drops.append(supply - voltage if supply > 0 else voltage)
if not drops:
    sys.exit("ir_map: no pins in " + table)

xs = np.array(xs)
ys = np.array(ys)
drops = np.array(drops)
width = int(np.ceil(xs.max())) + 1
height = int(np.ceil(ys.max())) + 1
grid = np.zeros((height, width))
np.maximum.at(grid, (ys.astype(int), xs.astype(int)), drops)

scale = grid / drops.max()
red = (255 * scale).astype(np.uint8)
blue = (255 * (1 - scale)).astype(np.uint8)
green = (255 * (1 - np.abs(2 * scale - 1))).astype(np.uint8)
image = np.flipud(np.dstack([red, green, blue]))

with open(out, "wb") as file:
    file.write(b"P6 %d %d 255\n" % (width, height))
    file.write(image.tobytes())
print(f"ir_map: worst drop {1000 * drops.max():.2f} mV over {len(drops)} pins")
