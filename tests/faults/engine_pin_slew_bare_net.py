#!/usr/bin/env python3
# ============================================================================
# engine_pin_slew_bare_net.py : engine pin slew without parasitics
# ============================================================================
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/dat_tile/6_final.odb")
parser.add_argument("--sdc", default="constraints/dat_tile.sdc")
parser.add_argument("--spef", default="build/signoff/dat_tile/parasitics/SS.spef")
parser.add_argument("--macro-libs",
                    default="build/kit/fakeram_256x128.lib build/kit/fakeram7_64x256.lib build/dat_engine/dat_engine_SS.lib")
parser.add_argument("--pin", default="u_engine3/kv_scale[11]")
parser.add_argument("--out", default="build/checks/engine_pin_slew/faults")
args = parser.parse_args()
os.chdir(ROOT)
os.makedirs(args.out, exist_ok=True)


def slew(spef, name):
    env = dict(os.environ, SLEW_CORNER="SS", SLEW_DB=args.db, SLEW_SDC=args.sdc, SLEW_SPEF=spef,
               SLEW_MACRO_LIBS=args.macro_libs, SLEW_SUMMARY=os.path.join(args.out, name + ".txt"))
    run = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", "scripts/engine_pin_slew.tcl"],
                         env=env, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, name + ".log"), "w") as log:
        log.write(run.stdout)
    failures = []
    figures = {}
    summary = os.path.join(args.out, name + ".txt")
    if os.path.exists(summary):
        for line in open(summary):
            key, _, value = line.strip().partition(" ")
            if key == "failure":
                failures.append(value)
            else:
                figures[key] = value
    return run.returncode, failures, figures


def expect_failure(name, code, failures, text):
    if code == 0:
        sys.exit("fault: the slew check passed on %s (%s/%s.log)" % (name, args.out, name))
    found = [failure for failure in failures if text in failure]
    if not found:
        sys.exit("fault: the slew check failed on %s, but not with '%s' (%s/%s.log)"
                 % (name, text, args.out, name))
    print("fault: %s fails the slew check: %s" % (name, found[0]))


# ----------------------------------------------------------------------------
# Missing parasitics
# ----------------------------------------------------------------------------
missing = os.path.join(args.out, "missing.spef")
if os.path.exists(missing):
    os.unlink(missing)
code, failures, figures = slew(missing, "missing_spef")
expect_failure("missing_spef", code, failures, "missing file " + missing)

# ----------------------------------------------------------------------------
# One engine net left out of the SPEF
# ----------------------------------------------------------------------------
# The net that reaches the pin loses its D_NET section, so that its driver
# is unannotated and the pin must fail instead of being skipped.
instance, _, terminal = args.pin.partition("/")
names = {instance}
bare = os.path.join(args.out, "bare_net.spef")
dropped = None
with open(args.spef) as source, open(bare, "w") as target:
    section = None
    for line in source:
        fields = line.split()
        if len(fields) == 2 and fields[1] == instance and fields[0].startswith("*"):
            names.add(fields[0])
        if line.startswith("*D_NET"):
            section = [line]
            continue
        if section is None:
            target.write(line)
            continue
        section.append(line)
        if len(fields) >= 2 and fields[0] == "*I" and fields[1] in {name + ":" + terminal for name in names}:
            dropped = section[0].split()[1]
        if line.startswith("*END"):
            if dropped != section[0].split()[1]:
                target.writelines(section)
            section = None
if dropped is None:
    sys.exit("fault: no D_NET of %s reaches %s" % (args.spef, args.pin))

code, failures, figures = slew(bare, "bare_net")
expect_failure("bare_net", code, failures, "nets without parasitics")
if not figures.get("unannotated_pins", "0").isdigit() or int(figures["unannotated_pins"]) == 0:
    sys.exit("fault: no unannotated engine pin counted")
print("fault: with D_NET %s left out, %s engine pins hang on nets without parasitics"
      % (dropped, figures["unannotated_pins"]))
