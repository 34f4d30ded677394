# ============================================================================
# scan_broken.py : netlist copy with one scan flop damaged
# ============================================================================
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"(?m)^\s*SDF[HL]x\d_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\(")


def pin_span(statement, pin):
    match = re.search(r"\.%s\(\s*((?:\\\S+\s)|[^()\s]+)\s*\)" % pin, statement)
    if match is None:
        sys.exit("fault: no .%s() in %s" % (pin, statement.strip()[:80]))
    return match


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="scan-stitched netlist to read")
parser.add_argument("--out", required=True, help="damaged copy to write")
parser.add_argument("--mode", required=True, choices=["cut", "swap", "enable", "input"],
                    help="cut: SI tied low; swap: SI of two flops exchanged; enable: SE tied low;"
                         " input: D taken from scan_in[0]")
parser.add_argument("--flop", type=int, default=100, help="index of the scan flop in file order")
parser.add_argument("--other", type=int, default=None, help="index of the second flop of a swap (default: the next)")
args = parser.parse_args()
other = args.flop + 1 if args.other is None else args.other

with open(args.netlist) as handle:
    text = handle.read()
flops = list(SCAN_FLOP.finditer(text))
if len(flops) <= max(args.flop, other):
    sys.exit("fault: %d scan flops, none at index %d" % (len(flops), max(args.flop, other)))


def statement_at(match):
    return match.start(), text.index(";", match.end())


# Edits run from the end of the file, so earlier offsets stay valid
edits = []
start, end = statement_at(flops[args.flop])
name = flops[args.flop].group(1)
if args.mode == "cut":
    si = pin_span(text[start:end], "SI")
    edits.append((start + si.start(1), start + si.end(1), "1'b0"))
    message = "SI of %s tied low (was %s)" % (name, si.group(1).strip())
elif args.mode == "enable":
    se = pin_span(text[start:end], "SE")
    edits.append((start + se.start(1), start + se.end(1), "1'b0"))
    message = "SE of %s tied low (was %s)" % (name, se.group(1).strip())
elif args.mode == "input":
    d = pin_span(text[start:end], "D")
    edits.append((start + d.start(1), start + d.end(1), "scan_in[0]"))
    message = "D of %s taken from scan_in[0] (was %s)" % (name, d.group(1).strip())
else:
    other_start, other_end = statement_at(flops[other])
    first = pin_span(text[start:end], "SI")
    second = pin_span(text[other_start:other_end], "SI")
    edits.append((other_start + second.start(1), other_start + second.end(1), first.group(1)))
    edits.append((start + first.start(1), start + first.end(1), second.group(1)))
    message = "SI of %s and %s exchanged" % (name, flops[other].group(1))

for begin, finish, replacement in sorted(edits, reverse=True):
    if not replacement.endswith(" "):
        replacement += " "
    text = text[:begin] + replacement + text[finish:]
with open(args.out, "w") as handle:
    handle.write(text)
print("fault: %s" % message)
