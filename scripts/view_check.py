#!/usr/bin/env python3
# ============================================================================
# view_check.py : timing views against their block, per input
# ============================================================================
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# A view may read an input check at most this much better than its block
TOLERANCE_PS = 0.5
TIMEOUT = 3600

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--corner", required=True)
parser.add_argument("--db", required=True)
parser.add_argument("--spef", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--view", required=True)
parser.add_argument("--macro-libs", nargs="*", default=[])
parser.add_argument("--out", required=True)
parser.add_argument("--threads", default="4")
args = parser.parse_args()

failures = []


def fail(message):
    failures.append(message)
    print("view_check: FAIL %s" % message)


os.makedirs(args.out, exist_ok=True)
for path in [args.db, args.spef, args.netlist, args.sdc, args.view] + args.macro_libs:
    if not os.path.isfile(path):
        print("view_check: FAIL missing file %s" % path)
        sys.exit(1)

# ============================================================================
# Constraints and wrapper
# ============================================================================
# The views are written without set_driving_cell, so both sides are timed
# from ideal input slews.
with open(args.sdc) as handle:
    text = handle.read().replace("\\\n", " ")
sdc = os.path.join(args.out, "%s_%s.sdc" % (args.level, args.corner))
with open(sdc, "w") as handle:
    handle.write("\n".join(line for line in text.split("\n")
                           if not re.match(r"\s*set_driving_cell\b", line)))

ports = []
with open(args.netlist) as handle:
    for line in handle:
        found = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", line)
        if found:
            ports.append((found.group(1), (found.group(2) or "").strip(), found.group(3)))
        elif re.match(r"\s*(wire|assign|endmodule)\b", line) or re.match(r"\s*\w+\s+\S+\s*\(", line):
            if ports:
                break
if not ports:
    print("view_check: FAIL no port declarations in %s" % args.netlist)
    sys.exit(1)
wrapper_name = "%s_wrapper" % args.level
wrapper = os.path.join(args.out, "%s.v" % wrapper_name)
with open(wrapper, "w") as handle:
    handle.write("module %s (%s);\n" % (wrapper_name, ", ".join(name for _, _, name in ports)))
    for direction, width, name in ports:
        handle.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
    handle.write("  %s u_block (%s);\nendmodule\n" % (
        args.level, ", ".join(".%s(%s)" % (name, name) for _, _, name in ports)))

# ============================================================================
# Slacks of both sides
# ============================================================================
slacks = {}
for side in ("block", "view"):
    result = os.path.join(args.out, "%s_%s_%s.txt" % (args.level, args.corner, side))
    log = os.path.join(args.out, "%s_%s_%s.log" % (args.level, args.corner, side))
    env = dict(os.environ, CHECK_CORNER=args.corner, CHECK_SIDE=side, CHECK_DB=args.db,
               CHECK_SPEF=args.spef, CHECK_SDC=sdc, CHECK_VIEW=args.view, CHECK_WRAPPER=wrapper,
               CHECK_DESIGN=wrapper_name, CHECK_MACRO_LIBS=" ".join(args.macro_libs),
               CHECK_OUT=result)
    if os.path.exists(result):
        os.remove(result)
    # The view side has no layout, so it runs in sta
    tool = "openroad" if side == "block" else "sta"
    command = [tool, "-no_init", "-threads", args.threads, "-exit", "scripts/view_check.tcl"]
    print("view_check: %s side, log %s" % (side, log))
    with open(log, "w") as handle:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=handle,
                                  stderr=subprocess.STDOUT, timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    if code != 0 or not os.path.isfile(result):
        print("view_check: FAIL the %s side ended with %s, see %s" % (side, code, log))
        sys.exit(1)
    table = {}
    with open(result) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3:
                print("view_check: FAIL unparsed line in %s: %s" % (result, line.strip()))
                sys.exit(1)
            table[fields[0]] = [None if value == "none" else float(value) for value in fields[1:]]
    slacks[side] = table

# ============================================================================
# Comparison
# ============================================================================
report = os.path.join(args.out, "%s_%s.txt" % (args.level, args.corner))
checked = 0
worst = {"setup": None, "hold": None}
with open(report, "w") as handle:
    handle.write("%-40s %10s %10s %10s %10s\n" % ("input", "setup_blk", "setup_view", "hold_blk",
                                                 "hold_view"))
    for port in sorted(slacks["block"]):
        block_row = slacks["block"][port]
        view_row = slacks["view"].get(port)
        if view_row is None:
            fail("input %s is missing on the view side" % port)
            continue
        handle.write("%-40s %10s %10s %10s %10s\n" % (
            port, *["%.2f" % value if value is not None else "none"
                    for pair in zip(block_row, view_row) for value in pair]))
        for kind, block_slack, view_slack in zip(("setup", "hold"), block_row, view_row):
            if block_slack is None and view_slack is None:
                continue
            if block_slack is None or view_slack is None:
                fail("%s %s: a check on one side only (block %s, view %s)"
                     % (port, kind, block_slack, view_slack))
                continue
            checked += 1
            excess = view_slack - block_slack
            if worst[kind] is None or excess > worst[kind][0]:
                worst[kind] = (excess, port, block_slack, view_slack)
            if excess > TOLERANCE_PS:
                fail("%s %s: view %.2f ps against block %.2f ps" % (port, kind, view_slack,
                                                                   block_slack))
    for port in sorted(set(slacks["view"]) - set(slacks["block"])):
        fail("input %s is missing on the block side" % port)

if checked == 0:
    fail("no input check was timed")
for kind in ("setup", "hold"):
    if worst[kind] is not None:
        excess, port, block_slack, view_slack = worst[kind]
        print("view_check: %s %s worst %s: view %.2f ps, block %.2f ps, view better by %.2f ps"
              % (args.level, args.corner, kind, view_slack, block_slack, excess))
print("view_check: %d checks compared, report %s" % (checked, report))
if failures:
    print("view_check: FAIL %d items" % len(failures))
    sys.exit(1)
print("view_check: PASS")
