#!/usr/bin/env python3
# ============================================================================
# scan_broken_cases.py : scan shift run on damaged netlist copies
# ============================================================================
import argparse
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# ============================================================================
# Faults
# ============================================================================
# Each row: name, damage, flop index, and the text that the failing run must
# print. The enable fault leaves the chains whole, so the shift simulation
# catches it (the scan-input proof also names the flop's SE). The input fault
# gives a flop's D the engine's scan_in[0]: the chains still shift, and only
# the proof that the scan inputs are unselected with scan_en low catches it.
FAULTS = [
    ("si_cut",     "cut",    100,  "FAIL broken after"),
    ("si_swapped", "swap",   3000, "scan flops on no chain"),
    ("se_low",     "enable", 5000, "shifted bits wrong"),
    ("si_to_d",    "input",  200,  "scan_in is not unselected with scan_en low"),
]

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="scan-stitched engine netlist")
parser.add_argument("--work", required=True, help="build folder for the copies and runs")
parser.add_argument("--threads", type=int, default=2)
args = parser.parse_args()
os.makedirs(args.work, exist_ok=True)

failed = []
for name, mode, flop, expected in FAULTS:
    copy = os.path.join(args.work, name + ".v")
    damage = subprocess.run([sys.executable, os.path.join(ROOT, "tests", "faults", "scan_broken.py"),
                             "--netlist", args.netlist, "--out", copy, "--mode", mode, "--flop", str(flop)],
                            capture_output=True, text=True)
    print(damage.stdout.strip() or damage.stderr.strip())
    if damage.returncode != 0:
        failed.append("%s: copy not made" % name)
        continue

    # The run must fail, and for the planted reason
    run = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), "--level", "dat_engine",
                          "--work", os.path.join(args.work, name), "--threads", str(args.threads), copy],
                         capture_output=True, text=True)
    with open(os.path.join(args.work, name + ".log"), "w") as log:
        log.write(run.stdout + run.stderr)
    lines = [line for line in run.stdout.splitlines() if "FAIL" in line]
    caught = run.returncode == 1 and any(expected in line for line in lines)
    print("%-11s exit %d  %s" % (name, run.returncode, "caught" if caught else "NOT CAUGHT"))
    for line in lines[:3]:
        print("    " + line)
    if not caught:
        failed.append(name)

if failed:
    print("scan_broken_cases: FAIL %s" % ", ".join(failed))
    sys.exit(1)
print("scan_broken_cases: PASS, %d faults caught" % len(FAULTS))
