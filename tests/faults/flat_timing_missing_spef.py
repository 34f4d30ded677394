#!/usr/bin/env python3
# ============================================================================
# flat_timing_missing_spef.py : flat timing with one engine unextracted
# ============================================================================
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]

parser = argparse.ArgumentParser()
parser.add_argument("--tile-netlist", default="build/signoff/dat_tile/layout/final.v")
parser.add_argument("--engine-netlist", default="build/signoff/dat_engine/layout/final.v")
parser.add_argument("--tile-spef", default="build/signoff/dat_tile/parasitics/{corner}.spef")
parser.add_argument("--engine-spef", default="build/signoff/dat_engine/parasitics/{corner}.spef")
parser.add_argument("--left-out", default="u_engine3", choices=ENGINES)
parser.add_argument("--out", default="build/flat_timing/faults/missing_spef")
args = parser.parse_args()

# Every engine but one gets its parasitics, so that the nets of the one left
# out must show as loaded and unannotated.
command = [sys.executable, "scripts/flat_timing.py", "--modes", "func", "--corners", "SS",
           "--tile-netlist", args.tile_netlist, "--engine-netlist", args.engine_netlist,
           "--tile-spef", args.tile_spef, "--out", args.out, "--jobs", "1", "--threads", "4"]
for engine in ENGINES:
    if engine != args.left_out:
        command += ["--engine-spef", "%s=%s" % (engine, args.engine_spef)]
run = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
sys.stdout.write(run.stdout)

figures = {}
summary = os.path.join(ROOT, args.out, "func_SS.txt")
if os.path.exists(summary):
    for line in open(summary):
        key, _, value = line.strip().partition(" ")
        figures[key] = value

if run.returncode == 0:
    sys.exit("fault: flat timing passed with the parasitics of %s left out" % args.left_out)
if "loaded nets without parasitics" not in run.stdout:
    sys.exit("fault: flat timing failed, but not on the unannotated nets")
if not figures.get("unannotated_loaded", "0").isdigit() or int(figures["unannotated_loaded"]) == 0:
    sys.exit("fault: no unannotated loaded net counted")
print("fault: flat timing failed as it must, with %s loaded nets of %s unannotated"
      % (figures["unannotated_loaded"], args.left_out))
