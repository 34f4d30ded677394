#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat timing of the tile, every mode and corner
# ============================================================================
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "flat_timing.tcl")
ENGINES = ["u_engine0", "u_engine1", "u_engine2", "u_engine3"]
MODES = ["func", "shift", "bist"]
CORNERS = ["SS", "FF"]
MACRO_LIBS = ["build/kit/fakeram_256x128.lib", "build/kit/fakeregfile_64x64.lib",
              "build/kit/fakeram7_64x256.lib"]
TIMEOUT = 3600

# Figures that every session must write
FIGURES = ["engines", "instances", "unannotated_drivers", "unannotated_loaded", "partial_drivers",
           "setup_wns", "setup_tns", "hold_wns", "hold_tns", "units", "done"]
BOUNDARY = ["%s_boundary_%s" % (check, engine) for engine in ENGINES for check in ("setup", "hold")]


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile-netlist", default="build/signoff/dat_tile/layout/final.v")
    parser.add_argument("--engine-netlist", default="build/signoff/dat_engine/layout/final.v")
    parser.add_argument("--tile-spef", default="build/signoff/dat_tile/parasitics/{corner}.spef",
                        help="path, {corner} standing for SS or FF")
    parser.add_argument("--engine-spef", action="append",
                        help="path for every engine, or INSTANCE=path for one; {corner} as above")
    parser.add_argument("--sdc", default="constraints/dat_tile.sdc")
    parser.add_argument("--macro-lib", action="append", help="typical-only macro Liberty")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--threads", type=int, default=2, help="threads a session")
    parser.add_argument("--paths", type=int, default=5, help="paths reported in each group")
    return parser.parse_args()


def engine_spefs(entries, corner):
    # One plain path serves every engine. INSTANCE=path entries name them one
    # by one, and an engine left out is read without parasitics, which the
    # annotation count then shows.
    entries = entries or ["build/signoff/dat_engine/parasitics/{corner}.spef"]
    pairs = []
    for entry in entries:
        instance, separator, path = entry.partition("=")
        if not separator:
            pairs += [(engine, entry) for engine in ENGINES]
        else:
            pairs.append((instance, path))
    return [(instance, path.format(corner=corner)) for instance, path in pairs]


def session(args, mode, corner):
    name = "%s_%s" % (mode, corner)
    summary = os.path.join(args.out, name + ".txt")
    log = os.path.join(args.out, name + ".log")
    if os.path.exists(summary):
        os.unlink(summary)
    spefs = engine_spefs(args.engine_spef, corner)
    env = dict(os.environ,
               FLAT_MODE=mode,
               FLAT_CORNER=corner,
               FLAT_REPORT=os.path.join(args.out, name + ".rpt"),
               FLAT_SUMMARY=summary,
               FLAT_PATHS=str(args.paths),
               FLAT_MACRO_LIBS=" ".join(args.macro_lib or MACRO_LIBS),
               FLAT_TILE_NETLIST=args.tile_netlist,
               FLAT_ENGINE_NETLIST=args.engine_netlist,
               FLAT_TILE_SPEF=args.tile_spef.format(corner=corner),
               FLAT_ENGINE_SPEFS=" ".join("%s %s" % pair for pair in spefs),
               FLAT_SDC=args.sdc)
    env.pop("DAT_MODE", None)
    env.pop("FLAT_HOOK", None)
    command = ["sta", "-threads", str(args.threads), "-no_splash", "-no_init", "-exit", SCRIPT]
    started = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, env=env, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=TIMEOUT).returncode
        except subprocess.TimeoutExpired:
            code = "time-out after %d s" % TIMEOUT
    seconds = time.time() - started

    figures = {}
    problems = []
    if code != 0:
        problems.append("sta ended with %s" % code)
    if os.path.exists(summary):
        for line in open(summary):
            fields = line.split()
            if len(fields) != 2:
                problems.append("summary line not understood: %s" % line.strip())
                continue
            figures[fields[0]] = fields[1]
    for line in open(log):
        if line.startswith("Error"):
            problems.append(line.strip())
    for key in FIGURES + BOUNDARY:
        if key not in figures:
            problems.append("no figure %s" % key)
    return name, mode, corner, seconds, figures, problems


def judge(figures, problems):
    def number(key):
        try:
            return float(figures[key])
        except (KeyError, ValueError):
            problems.append("figure %s is %s" % (key, figures.get(key)))
            return None

    if figures.get("done") != "1":
        return
    if figures.get("units") != "ps":
        problems.append("times are in %s, not ps" % figures.get("units"))
    if number("engines") != len(ENGINES):
        problems.append("%s engines linked" % figures.get("engines"))
    if number("unannotated_loaded"):
        problems.append("%s loaded nets without parasitics" % figures["unannotated_loaded"])
    if number("partial_drivers"):
        problems.append("%s nets with parasitics for part of their loads" % figures["partial_drivers"])
    for key in ("setup_wns", "hold_wns"):
        value = number(key)
        if value is not None and value < 0:
            problems.append("%s %.2f ps" % (key, value))
    for key in BOUNDARY:
        if figures.get(key) == "none":
            problems.append("no path crosses the boundary of %s (%s)" % (key.split("_boundary_")[1],
                                                                       key.split("_")[0]))


def main():
    args = arguments()
    os.chdir(ROOT)
    os.makedirs(args.out, exist_ok=True)
    missing = [path for path in [args.tile_netlist, args.engine_netlist, args.sdc] + (args.macro_lib or MACRO_LIBS)
               if not os.path.isfile(path)]
    for corner in args.corners:
        missing += [path for path in [args.tile_spef.format(corner=corner)] if not os.path.isfile(path)]
        missing += [path for _, path in engine_spefs(args.engine_spef, corner) if not os.path.isfile(path)]
    if missing:
        for path in sorted(set(missing)):
            print("flat_timing: missing %s" % path)
        print("FLAT TIMING FAIL")
        return 1

    # Each mode and corner is a fresh session, since the SDC reads the mode
    # once and the Liberty of one corner is loaded.
    runs = [(mode, corner) for corner in args.corners for mode in args.modes]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: session(args, *run), runs))

    # ------------------------------------------------------------------------
    # Tables
    # ------------------------------------------------------------------------
    lines = []
    lines.append("%-6s %-6s %10s %12s %10s %12s %11s %9s" % (
        "mode", "corner", "setup WNS", "setup TNS", "hold WNS", "hold TNS", "unannotated", "runtime"))
    failed = False
    for name, mode, corner, seconds, figures, problems in results:
        judge(figures, problems)
        unannotated = "%s+%s" % (figures.get("unannotated_loaded", "?"), figures.get("partial_drivers", "?"))
        lines.append("%-6s %-6s %10s %12s %10s %12s %11s %8.0fs" % (
            mode, corner, figures.get("setup_wns", "-"), figures.get("setup_tns", "-"),
            figures.get("hold_wns", "-"), figures.get("hold_tns", "-"), unannotated, seconds))
    lines.append("")
    lines.append("Worst slack of the paths through each engine's pins (ps), setup / hold")
    lines.append("%-6s %-6s" % ("mode", "corner") + "".join(" %19s" % engine for engine in ENGINES))
    for name, mode, corner, seconds, figures, problems in results:
        cells = ["%s / %s" % (figures.get("setup_boundary_" + engine, "-"), figures.get("hold_boundary_" + engine, "-"))
                 for engine in ENGINES]
        lines.append("%-6s %-6s" % (mode, corner) + "".join(" %19s" % cell for cell in cells))
    lines.append("")
    for corner in args.corners:
        total = sum(seconds for _, _, run_corner, seconds, _, _ in results if run_corner == corner)
        lines.append("runtime at %s: %.0f s over %d modes, %s instances" % (
            corner, total, len(args.modes),
            next((figures.get("instances") for _, _, run_corner, _, figures, _ in results if run_corner == corner), "?")))
    for name, mode, corner, seconds, figures, problems in results:
        for problem in problems:
            failed = True
            lines.append("%s: %s" % (name, problem))
    lines.append("FLAT TIMING %s" % ("FAIL" if failed else "PASS"))

    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as output:
        output.write(text)
    sys.stdout.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
