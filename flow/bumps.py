#!/usr/bin/env python3
# ============================================================================
# bumps.py : the tile's bump feed points for signoff's IR run
# ============================================================================
# Bumps stand on a 50 um grid from (25, 25) um, VDD in the even columns from
# the west and VSS in the odd ones, each a 16 um pad over the M9 strap of its
# column. The grid draws each pad's strap as three M9 straps, 7.1 um apart
# (flow/pdn_tile.tcl). A pad feeds the middle strap at its centre and each
# outer strap 6 um above and below it. The block between the markers in the
# configuration is replaced.
import argparse
import re
import sys

BEGIN = "# bumps.py: begin"
END = "# bumps.py: end"

parser = argparse.ArgumentParser()
parser.add_argument("--width", type=float, required=True, help="die width in um")
parser.add_argument("--height", type=float, required=True, help="die height in um")
parser.add_argument("--config", required=True)
parser.add_argument("--check", action="store_true", help="fail if the configuration differs")
args = parser.parse_args()

pitch = 50.0
strap_step = 7.1
reach = 6.0
points = {"VDD": [], "VSS": []}
column = 0
while (column + 0.5) * pitch + 8.0 <= args.width:
    row = 0
    while (row + 0.5) * pitch + 8.0 <= args.height:
        x = (column + 0.5) * pitch
        y = (row + 0.5) * pitch
        net = "VDD" if column % 2 == 0 else "VSS"
        for dx, dy in ((0, 0), (-strap_step, -reach), (strap_step, -reach), (-strap_step, reach),
                       (strap_step, reach)):
            points[net].append((x + dx, y + dy))
        row += 1
    column += 1

lines = [BEGIN + " (generated, do not edit by hand)",
         "# %d VDD and %d VSS bumps on the %.3f x %.3f um die" %
         (len(points["VDD"]) // 5, len(points["VSS"]) // 5, args.width, args.height),
         "[power.sources]"]
for net in ("VDD", "VSS"):
    lines.append("%s = [" % net)
    for index in range(0, len(points[net]), 5):
        group = points[net][index:index + 5]
        lines.append("  " + ", ".join('["M9", %.1f, %.1f]' % point for point in group) + ",")
    lines.append("]")
lines.append(END)
block = "\n".join(lines)

with open(args.config) as handle:
    text = handle.read()
pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
if not pattern.search(text):
    sys.exit("bumps: no generated block in %s" % args.config)
updated = pattern.sub(lambda match: block, text)
if args.check:
    if updated != text:
        sys.exit("bumps: %s is not what bumps.py gives for this die" % args.config)
    print("bumps: %s matches the die" % args.config)
else:
    with open(args.config, "w") as handle:
        handle.write(updated)
    print("bumps: wrote %d VDD and %d VSS feed points" % (len(points["VDD"]), len(points["VSS"])))
