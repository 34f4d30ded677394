#!/usr/bin/env python3
# ============================================================================
# ir_map.py : static drop maps from signoff's IR voltages
# ============================================================================
# Reads NET.voltage.csv (one row a supply pin) that signoff's ir check writes
# and draws the drop of every pin, binned on a grid, as a small PNG. VDD's
# drop is the supply less the pin's voltage, VSS's the pin's voltage.
import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
from picture import write_png

parser = argparse.ArgumentParser()
parser.add_argument("--csv", required=True)
parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
parser.add_argument("--supply", type=float, default=0.70)
parser.add_argument("--width", type=int, default=240, help="picture width in pixels")
parser.add_argument("--scale-pct", type=float, default=None,
                    help="drop in percent of the supply at full colour; default the worst drop")
parser.add_argument("--png", required=True)
args = parser.parse_args()

points = []
with open(args.csv) as handle:
    reader = csv.DictReader(handle)
    needed = {"X location", "Y location", "Voltage"}
    if reader.fieldnames is None or not needed <= set(reader.fieldnames):
        sys.exit("ir_map: %s lacks the columns %s" % (args.csv, ", ".join(sorted(needed))))
    for row in reader:
        try:
            x = float(row["X location"])
            y = float(row["Y location"])
            volts = float(row["Voltage"])
        except ValueError:
            sys.exit("ir_map: unparsed row in %s: %s" % (args.csv, row))
        drop = args.supply - volts if args.net == "VDD" else volts
        points.append((x, y, 100.0 * drop / args.supply))
if not points:
    sys.exit("ir_map: no pins in %s" % args.csv)

data = numpy.array(points)
left, bottom = data[:, 0].min(), data[:, 1].min()
span_x = max(data[:, 0].max() - left, 1e-6)
span_y = max(data[:, 1].max() - bottom, 1e-6)
width = args.width
height = max(1, int(round(width * span_y / span_x)))
columns = numpy.minimum(((data[:, 0] - left) / span_x * (width - 1)).astype(int), width - 1)
rows = numpy.minimum(((data[:, 1] - bottom) / span_y * (height - 1)).astype(int), height - 1)

# Worst drop in each pixel
grid = numpy.full((height, width), numpy.nan)
for column, row, drop in zip(columns, rows, data[:, 2]):
    current = grid[height - 1 - row, column]
    if numpy.isnan(current) or drop > current:
        grid[height - 1 - row, column] = drop

worst = float(data[:, 2].max())
scale = args.scale_pct if args.scale_pct else max(worst, 1e-6)
level = numpy.clip(numpy.nan_to_num(grid, nan=0.0) / scale, 0.0, 1.0)

# Blue through yellow to red, white where no pin lies
red = numpy.clip(2.0 * level, 0.0, 1.0)
green = numpy.clip(2.0 - 2.0 * level, 0.0, 1.0) * numpy.clip(2.0 * level, 0.0, 1.0)
blue = numpy.clip(1.0 - 2.0 * level, 0.0, 1.0)
picture = numpy.stack([red, green, blue], axis=2)
picture[numpy.isnan(grid)] = 1.0
write_png(args.png, width, height, (picture * 255).astype(numpy.uint8).flatten().tolist())
print("ir_map: %s worst drop %.3f%% of %.2f V over %d pins, full colour at %.3f%%, %s" %
      (args.net, worst, args.supply, len(points), scale, args.png))
