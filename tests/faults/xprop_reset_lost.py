#!/usr/bin/env python3
# ============================================================================
# xprop_reset_lost.py : netlist copy with one register's reset removed
# ============================================================================
import argparse
import fnmatch
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="flat netlist to read")
parser.add_argument("--out", required=True, help="damaged copy to write")
parser.add_argument("--register", default="u_kv/phase[[]0[]]*",
                    help="flop instance pattern, fnmatch on the name without escapes")
parser.add_argument("--reset", default="datapath_rst_n", help="active-low reset net")
parser.add_argument("--depth", type=int, default=4, help="gates searched back from the D pin")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# ============================================================================
# Instances
# ============================================================================
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);\n", re.S | re.M)
PIN = re.compile(r"\.(\w+)\((\\\S+ |[^(){}]*?)\s*\)")
OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"(BUFx|HB\dx)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"INVx\w+_ASAP7_75t_\w+$")
FLOP = re.compile(r"(DFF|SDF)\w+_ASAP7_75t_\w+$")

instances = {}
driver = {}
loads = {}
for match in INSTANCE.finditer(text):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = {pin: net.strip() for pin, net in PIN.findall(body)}
    instances[name] = (cell, pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = name
        else:
            loads.setdefault(net, []).append((name, pin))

# ============================================================================
# Target flop
# ============================================================================
targets = sorted(name for name, (cell, pins, start, end) in instances.items()
                 if FLOP.match(cell) and fnmatch.fnmatchcase(name.lstrip("\\"), args.register))
if not targets:
    sys.exit("fault: no flop matches %s" % args.register)
target = targets[0]

# Copies of the reset through buffers and inverters, each with the value
# that releases it
if args.reset not in loads:
    sys.exit("fault: reset net %s has no loads" % args.reset)
release = {args.reset: "1'b1"}
pending = [args.reset]
while pending:
    net = pending.pop()
    for name, pin in loads.get(net, []):
        cell, pins, start, end = instances[name]
        if BUFFER.match(cell):
            value = release[net]
        elif INVERTER.match(cell):
            value = "1'b0" if release[net] == "1'b1" else "1'b1"
        else:
            continue
        if pins.get("Y") not in release:
            release[pins["Y"]] = value
            pending.append(pins["Y"])

# ============================================================================
# Reset gate in the D cone
# ============================================================================
found = None
level = [instances[target][1]["D"]]
for depth in range(args.depth):
    following = []
    for net in level:
        name = driver.get(net)
        if name is None:
            continue
        cell, pins, start, end = instances[name]
        if FLOP.match(cell):
            continue
        for pin, source in sorted(pins.items()):
            if pin in OUTPUTS:
                continue
            if source in release and not BUFFER.match(cell) and not INVERTER.match(cell):
                found = (name, pin, source)
                break
            following.append(source)
        if found:
            break
    if found:
        break
    level = following
if found is None:
    sys.exit("fault: no gate within %d levels of %s reads %s" % (args.depth, target, args.reset))

# ============================================================================
# Copy
# ============================================================================
# The gate's reset pin is tied to its released value, so the register never
# sees its reset.
name, pin, source = found
cell, pins, start, end = instances[name]
body = text[start:end]
tied = re.sub(r"\.%s\(%s\s*\)" % (pin, re.escape(source)), ".%s(%s)" % (pin, release[source]), body,
              count=1)
if tied == body:
    sys.exit("fault: pin %s of %s not rewritten" % (pin, name))
os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as handle:
    handle.write(text[:start] + tied + text[end:])
print("fault: %s loses its reset, pin %s of %s %s (net %s) tied to %s in %s"
      % (target, pin, cell, name, source, release[source], args.out))
