# ============================================================================
# engine_limits.py : engine view with input slew limits
# ============================================================================
# The engine's timing view holds one scalar setup and hold for each input,
# taken at a small input slew, and no slew limit, so the tile's repair never
# sees a slow net into an engine pin. This writes the tile flow's own copy of
# the view with a max_transition on every data and test input (not the clock
# pin), so that the repair steps keep those nets within the limit. Sign-off
# reads the engine's view itself.
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--limit-ps", type=float, required=True)
args = parser.parse_args()

with open(args.lib) as handle:
    lines = handle.read().split("\n")

if not any(re.match(r'\s*time_unit\s*:\s*"1ps"\s*;', line) for line in lines):
    sys.exit("engine_limits: %s does not give times in ps" % args.lib)

# Each pin group's header, its direction and whether it is a clock
headers = [index for index, line in enumerate(lines) if re.match(r'\s*pin\("[^"]+"\)\s*\{', line)]
bounds = headers[1:] + [len(lines)]
inserts = {}
clocks = 0
for first, last in zip(headers, bounds):
    name = re.match(r'\s*pin\("([^"]+)"\)', lines[first]).group(1)
    group = lines[first:last]
    if any(re.match(r"\s*max_transition\s*:", line) for line in group):
        sys.exit("engine_limits: pin %s of %s already has a max_transition" % (name, args.lib))
    if any(re.match(r"\s*clock\s*:\s*true\s*;", line) for line in group):
        clocks += 1
        continue
    for offset, line in enumerate(group):
        direction = re.match(r"(\s*)direction\s*:\s*input\s*;", line)
        if direction:
            inserts[first + offset] = "%smax_transition : %.1f;" % (direction.group(1), args.limit_ps)
            break

out = []
for index, line in enumerate(lines):
    out.append(line)
    if index in inserts:
        out.append(inserts[index])
limited = len(inserts)

if limited == 0:
    sys.exit("engine_limits: no input pin found in %s" % args.lib)
if clocks != 1:
    sys.exit("engine_limits: %d clock pins in %s, expected 1" % (clocks, args.lib))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write("\n".join(out))
print("engine_limits: %s: max_transition %.1f ps on %d input pins, the clock pin left out"
      % (args.out, args.limit_ps, limited))
