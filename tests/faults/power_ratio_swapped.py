#!/usr/bin/env python3
# ============================================================================
# power_ratio_swapped.py : ratio check fed the two runs' activity swapped
# ============================================================================
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
LEVELS = ("dat_engine", "dat_tile")
TOLERANCE = 0.01

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/power_ratio", help="folder of a finished power_ratio.py run")
parser.add_argument("--stage", default="6_final", choices=["5_place", "6_final"])
parser.add_argument("--build", default="build")
args = parser.parse_args()


def stop(message):
    print("power_ratio_swapped: FAIL, %s" % message)
    sys.exit(1)


def ratios(folder):
    path = os.path.join(ROOT, folder, "power_ratio.json")
    if not os.path.isfile(path):
        stop("no results in %s" % path)
    with open(path) as handle:
        levels = json.load(handle)["levels"]
    return {level: levels.get(level, {}).get("ratio") for level in LEVELS}


# ----------------------------------------------------------------------------
# Clean run
# ----------------------------------------------------------------------------
clean = ratios(args.out)
if any(clean[level] is None for level in LEVELS):
    stop("the clean run has no ratio for every level: %s" % clean)
vcds = {run: os.path.join(ROOT, args.out, "sim", run + ".vcd") for run in ("workload", "virus")}
missing = [path for path in vcds.values() if not os.path.isfile(path)]
if missing:
    stop("no activity from the clean run: %s" % ", ".join(missing))

# ----------------------------------------------------------------------------
# Swapped run
# ----------------------------------------------------------------------------
out = os.path.join(args.out, "swapped")
command = [sys.executable, os.path.join(ROOT, "scripts", "power_ratio.py"), "--stage", args.stage,
           "--build", args.build, "--out", out,
           "--vcd", "workload=" + vcds["virus"], "--vcd", "virus=" + vcds["workload"]]
print("power_ratio_swapped: %s" % " ".join(command))
result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
print(result.stdout)
swapped = ratios(out)

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
# The check must fail on the ratio alone, and each level's ratio must turn
# into the clean run's reciprocal. The clean design may itself miss the
# limit, so a failure alone would not show that the activity was read.
failures = re.findall(r"^power_ratio: FAIL (.*)$", result.stdout, flags=re.M)
others = [line for line in failures if "virus over workload cell power" not in line]
if result.returncode == 0:
    stop("the swapped activity passed")
if others:
    stop("failed on something besides the ratio: %s" % "; ".join(others))
for level in LEVELS:
    expected = 1.0 / clean[level]
    if swapped[level] is None or abs(swapped[level] - expected) > TOLERANCE * expected:
        stop("%s ratio %s, expected %.3f from the clean %.3f"
             % (level, swapped[level], expected, clean[level]))
    if swapped[level] >= 1.3:
        stop("%s swapped ratio %.3f is not under 1.3" % (level, swapped[level]))
print("power_ratio_swapped: PASS, the swapped activity fails the ratio: %s"
      % ", ".join("%s %.3f (clean %.3f)" % (level, swapped[level], clean[level]) for level in LEVELS))
