#!/usr/bin/env python3
# ============================================================================
# update_files.py : source and run lists of the design JSONs
# ============================================================================
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FOLDERS = ["rtl/common", "rtl/engine", "rtl/tile"]
BENCH_TOP = "tb/dat_tile_tb.sv"
# The four-state bench runs in Icarus alone (scripts/xprop.py)
XPROP_TOP = "tb/xprop_tb.sv"
RUNS = ["workload", "virus", "bist", "lengths", "lambda", "range",
        "core_reset", "ring_reset", "ring", "backpressure"]
LEVELS = {"dat_tile": ROOT / "design.json",
          "dat_engine": ROOT / "designs" / "dat_engine.json"}


def code_of(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# ----------------------------------------------------------------------------
# Source index
# ----------------------------------------------------------------------------

def index_sources():
    defines, uses, packages = {}, {}, set()
    for folder in FOLDERS:
        for path in sorted((ROOT / folder).glob("*.sv")):
            code = code_of(path)
            name = path.relative_to(ROOT).as_posix()
            for kind, unit in re.findall(r"^\s*(module|package|interface)\s+(?:automatic\s+)?(\w+)", code, re.M):
                defines[unit] = name
                if kind == "package":
                    packages.add(name)
            uses[name] = set(re.findall(r"\w+", code))
    return defines, uses, packages


def needed(top, defines, uses):
    if top not in defines:
        print(f"update_files: no file defines {top} yet, so every source is listed", file=sys.stderr)
        return sorted(uses)
    found, waiting = [], [defines[top]]
    while waiting:
        name = waiting.pop()
        if name in found:
            continue
        found.append(name)
        waiting += [defines[word] for word in uses[name] if word in defines and defines[word] != name]
    return found


def working_order(files, packages):
    """Packages first, each after the packages it imports, then the rest by folder and name."""
    ordered = []
    remaining = sorted(name for name in files if name in packages)
    while remaining:
        for name in remaining:
            text = (ROOT / name).read_text()
            if not any(other != name and Path(other).stem in text for other in remaining):
                ordered.append(name)
                remaining.remove(name)
                break
        else:
            ordered += remaining
            break
    rest = [name for name in files if name not in packages]
    rest.sort(key=lambda name: (FOLDERS.index(str(Path(name).parent)), name))
    return ordered + rest


# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

def plusargs():
    listed = ROOT / "tb" / "runs.txt"
    if listed.exists():
        lines = [line.split("#")[0].strip() for line in listed.read_text().splitlines()]
        return [line for line in lines if line]
    return [f"+test={run}" for run in RUNS]


def bench_files(extra):
    others = sorted(path.relative_to(ROOT).as_posix() for path in (ROOT / "tb").glob("*.sv"))
    return extra + [BENCH_TOP] + [name for name in others if name not in (BENCH_TOP, XPROP_TOP)]


# ----------------------------------------------------------------------------
# Update
# ----------------------------------------------------------------------------

def main():
    defines, uses, packages = index_sources()
    tile = working_order(needed("dat_tile", defines, uses), packages)
    engine = working_order(needed("dat_engine", defines, uses), packages)

    for level, path in LEVELS.items():
        design = json.loads(path.read_text())
        design["files"] = tile if level == "dat_tile" else engine
        rest = [] if level == "dat_tile" else [name for name in tile if name not in engine]
        design["bench"]["files"] = bench_files(rest)
        design["bench"]["plusargs"] = plusargs()
        path.write_text(json.dumps(design, indent=2) + "\n")
        print(f"update_files: {path.relative_to(ROOT)} lists {len(design['files'])} files")


if __name__ == "__main__":
    main()
