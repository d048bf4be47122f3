#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# ir_map.py   Picture of a rail's static drop with scale
# ----------------------------------------------------------------------------
# Usage: ir_map.py VOLTAGE_CSV SUPPLY_V OUT.png [--title TEXT] [--scale-mv MV]
#                  [--marks N] [--unit PREFIX]..
# Each pin's drop from the supply (or rise above ground for a ground net) is
# binned on a 1 um grid and the worst pin of a bin gives its colour, from blue
# (no drop) to red (the top of the scale). The N worst spots, at least 10 um
# apart, are ringed and listed under the map by their worst logic cell or
# macro, with the drop at 1 and 1.25 times the power, since a static drop
# scales with the current. Fill, tap and end-cap cells colour the map but
# name no spot.

import argparse
import csv
import os
import subprocess
import sys
import tempfile

import numpy as np

parser = argparse.ArgumentParser()
parser.add_argument("table")
parser.add_argument("supply", type=float)
parser.add_argument("out")
parser.add_argument("--title", default="")
parser.add_argument("--scale-mv", type=float, default=0.0)
parser.add_argument("--marks", type=int, default=3)
parser.add_argument("--nominal-v", type=float, default=0.7)
parser.add_argument("--unit", action="append", default=[])
args = parser.parse_args()

instances, xs, ys, drops = [], [], [], []
with open(args.table) as file:
    for row in csv.DictReader(file):
        voltage = float(row["Voltage"])
        instances.append(row["Instance"])
        xs.append(float(row["X location"]))
        ys.append(float(row["Y location"]))
        drops.append(args.supply - voltage if args.supply > 0 else voltage)
if not drops:
    sys.exit("ir_map: no pins in " + args.table)

xs = np.array(xs)
ys = np.array(ys)
drops_mv = 1000.0 * np.array(drops)
worst_mv = drops_mv.max()
top_mv = args.scale_mv if args.scale_mv > 0 else float(np.ceil(worst_mv))
if worst_mv > top_mv:
    sys.exit(f"ir_map: worst drop {worst_mv:.2f} mV is above the scale's {top_mv:.1f} mV")

# Map, two pixels a micron
zoom = 2
width = int(np.ceil(xs.max())) + 1
height = int(np.ceil(ys.max())) + 1
grid = np.zeros((height, width))
np.maximum.at(grid, (ys.astype(int), xs.astype(int)), drops_mv)
grid = np.kron(grid, np.ones((zoom, zoom)))


def colours(share):
    red = (255 * share).astype(np.uint8)
    blue = (255 * (1 - share)).astype(np.uint8)
    green = (255 * (1 - np.abs(2 * share - 1))).astype(np.uint8)
    return np.dstack([red, green, blue])


image = np.flipud(colours(grid / top_mv))

# Worst spots, one ring each
physical = ("FILLER", "TAP", "PHY_", "DECAP")
order = np.argsort(-drops_mv)
marked = []
for index in order:
    if instances[index].startswith(physical):
        continue
    if all(np.hypot(xs[index] - x, ys[index] - y) > 10.0 for _, x, y, _ in marked):
        marked.append((instances[index], xs[index], ys[index], drops_mv[index]))
    if len(marked) == args.marks:
        break

# Colour bar, top of the scale at the top
bar_height = height * zoom
bar = np.flipud(colours(np.repeat(np.linspace(0.0, 1.0, bar_height)[:, None], 16, axis=1)))

with tempfile.TemporaryDirectory() as folder:
    map_file = os.path.join(folder, "map.ppm")
    bar_file = os.path.join(folder, "bar.ppm")
    for path, picture in ((map_file, image), (bar_file, bar)):
        with open(path, "wb") as file:
            file.write(b"P6 %d %d 255\n" % (picture.shape[1], picture.shape[0]))
            file.write(picture.tobytes())

    rings = []
    for number, (_, x, y, _) in enumerate(marked, 1):
        px = x * zoom
        py = height * zoom - y * zoom
        rings += ["-draw", f"circle {px:.0f},{py:.0f} {px + 7:.0f},{py:.0f}",
                  "-draw", f"text {px + 9:.0f},{py - 4:.0f} '{number}'"]
    lines = [f"{number}  {drop:.2f} mV  ({x:.1f}, {y:.1f}) um  {name}"
             for number, (name, x, y, drop) in enumerate(marked, 1)]
    share = 100.0 * worst_mv / (1000.0 * args.nominal_v)
    caption = (f"worst {worst_mv:.2f} mV ({share:.2f}%) at 1x, "
               f"{1.25 * worst_mv:.2f} mV ({1.25 * share:.2f}%) at 1.25x")
    font = ["-font", "DejaVu-Sans"]
    command = ["convert", "-respect-parentheses",
               "(", map_file, "-fill", "none", "-stroke", "white", "-strokewidth", "2",
               *font, "-pointsize", "12", *rings, ")",
               "(", "-size", "8x1", "xc:white", ")",
               "(", bar_file, ")",
               "(", "-size", f"70x{bar_height}", "xc:white", "-fill", "black", *font, "-pointsize", "12",
               "-annotate", "+4+12", f"{top_mv:.1f} mV",
               "-annotate", f"+4+{bar_height // 2 + 4}", f"{top_mv / 2:.1f} mV",
               "-annotate", f"+4+{bar_height - 2}", "0 mV", ")",
               "+append",
               "-background", "white", "-fill", "black", "-stroke", "none", *font, "-pointsize", "12",
               "-gravity", "northwest", "-splice", "0x22", "-annotate", "+4+4", args.title,
               "-gravity", "east", "-splice", "300x0",
               "-gravity", "southwest", "-splice", f"0x{16 * (len(lines) + 1) + 6}",
               "-annotate", f"+4+{16 * len(lines) + 4}", caption]
    for row, line in enumerate(lines):
        command += ["-annotate", f"+4+{16 * (len(lines) - 1 - row) + 4}", line]
    command += [args.out]
    subprocess.run(command, check=True)

print(f"ir_map: worst drop {worst_mv:.2f} mV over {len(drops_mv)} pins, scale 0 to {top_mv:.1f} mV")

# Registers of a unit keep its name, so their pins give its drop
for prefix in args.unit:
    chosen = np.array([name.startswith(prefix) for name in instances])
    if not chosen.any():
        sys.exit(f"ir_map: no pin of an instance named {prefix}*")
    share = drops_mv[chosen]
    print(f"ir_map: unit {prefix} {share.max():.2f} mV worst, {share.mean():.2f} mV mean over {chosen.sum()} pins")
for number, (name, x, y, drop) in enumerate(marked, 1):
    print(f"ir_map: {number} {drop:.2f} mV {name} ({x:.2f}, {y:.2f})")
