#!/usr/bin/env python3
# ============================================================================
# xprop.py : four-state reset simulation of the tile netlist
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TIMEOUT = 3600

BENCH = [
    "tb/xprop_tb.sv",
    "tb/dat_tile_tb_pkg.sv",
    "tb/macros/fakeram_256x128.sv",
    "tb/macros/fakeregfile_64x64.sv",
    "tb/macros/fakeram7_64x256.sv",
]

# The kit's models are RVT only. Its dff.v is left out, because it is a
# two-state stand-in for the SEQ file's DFFHQN cells.
KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
KIT_SUFFIX = "_ASAP7_75t_R"
CLOCK_TO_Q = "0.01"

# Enables of each macro model, each with the enable that must be high for
# it to matter
MACRO_PINS = {
    "fakeram_256x128":   [("ce_in", None), ("we_in", "ce_in")],
    "fakeram7_64x256":   [("ce_in", None), ("we_in", "ce_in")],
    "fakeregfile_64x64": [("ren_in", None), ("wen_in", None)],
}
MACRO_COUNT = 35

NAME = r"(\\\S+|\w+)"
INSTANCE = re.compile(r"^\s*%s\s+%s\s*\(" % (NAME, NAME), re.M)
MODULE = re.compile(r"^\s*(?:module|primitive)\s+%s" % NAME, re.M)
BODY = re.compile(r"^\s*module\s+%s(.*?)^\s*endmodule" % NAME, re.M | re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


def fail(message):
    print("xprop: FAIL, %s" % message)
    sys.exit(2)


# ============================================================================
# Cell models
# ============================================================================
def cells_used(paths):
    used = set()
    for path in paths:
        with open(path) as handle:
            for match in INSTANCE.finditer(handle.read()):
                if match.group(1) not in KEYWORDS:
                    used.add(match.group(1))
    return used


def flop_delay(text):
    # Every edge-triggered kit model drives its output through one buf. That
    # buf is given a 10 ps delay, because a zero-delay netlist otherwise lets
    # a flop behind a clock gate or a clock buffer take its neighbour's new
    # value in the same edge.
    changed = 0
    pieces = re.split(r"(?=^module\s)", text, flags=re.M)
    for index, piece in enumerate(pieces):
        name = re.match(r"module\s+(\w+)", piece)
        if name is None or not re.match(r"(DFF|SDF)", name.group(1)):
            continue
        piece, count = re.subn(r"\bbuf \((QN?), (int_fwire_IQN?)\);",
                               r"buf #(%s) (\1, \2);" % CLOCK_TO_Q, piece)
        if count != 1:
            fail("kit model %s has %d output bufs, expected 1" % (name.group(1), count))
        pieces[index] = piece
        changed += 1
    return "".join(pieces), changed


def cell_library(kit, used, out):
    # Run-time copy of the kit models, one per threshold voltage that the
    # netlists use, since the L and SL cells behave as the R cells.
    suffixes = sorted({re.sub(r".*_ASAP7_75t_", "", cell) for cell in used if "_ASAP7_75t_" in cell})
    text = ""
    for name in KIT_FILES:
        path = os.path.join(kit, name)
        if not os.path.isfile(path):
            fail("kit model file %s is missing" % path)
        with open(path) as handle:
            text += handle.read() + "\n"
    text, flops = flop_delay(text)
    if flops == 0:
        fail("no flop models found in %s" % kit)

    library = ""
    for suffix in suffixes:
        library += text.replace(KIT_SUFFIX, "_ASAP7_75t_" + suffix)
    with open(out, "w") as handle:
        handle.write(library)
    return set(MODULE.findall(library)), suffixes, flops


# ============================================================================
# Macro enables
# ============================================================================
def reference(name):
    # An escaped name ends at white space, also inside a hierarchical path
    return name + " " if name.startswith("\\") else name


def macro_paths(paths, top):
    modules = {}
    for path in paths:
        with open(path) as handle:
            for match in BODY.finditer(handle.read()):
                instances = [(cell, name) for cell, name in INSTANCE.findall(match.group(2))
                             if cell not in KEYWORDS]
                modules[match.group(1)] = instances
    if top not in modules:
        fail("module %s not found in %s" % (top, " ".join(paths)))

    found = []
    pending = [(top, [])]
    while pending:
        module, path = pending.pop()
        for cell, name in modules[module]:
            if cell in MACRO_PINS:
                found.append((cell, path + [name]))
            elif cell in modules:
                pending.append((cell, path + [name]))
    return sorted(found, key=lambda item: item[1])


def macro_checks(found, out):
    lines = ["task automatic check_macros();"]
    for cell, path in found:
        label = ".".join(name.lstrip("\\") for name in path)
        scope = "dut." + ".".join(reference(name) for name in path)
        for pin, qualifier in MACRO_PINS[cell]:
            if qualifier is None:
                value = "%s.%s" % (scope, pin)
            else:
                value = "(%s.%s === 1'b1) ? %s.%s : 1'b0" % (scope, qualifier, scope, pin)
            lines.append('  check("%s.%s", 1, %s);' % (label, pin, value))
    lines.append("endtask")
    with open(out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Steps
# ============================================================================
def run(command, log, limit):
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=limit)
            code = result.returncode
        except subprocess.TimeoutExpired:
            handle.write("\nxprop: timed out after %d s\n" % limit)
            code = None
        except OSError as error:
            handle.write("\nxprop: %s\n" % error)
            code = None
    return code, time.time() - start


def tail(log, count=20):
    with open(log) as handle:
        lines = handle.read().splitlines()
    for line in lines[-count:]:
        print("  | %s" % line)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Paths are taken from the repository's root.")
    parser.add_argument("--tile", default="build/dat_tile/6_final.v", help="tile netlist")
    parser.add_argument("--engine", default="build/dat_engine/6_final.v", help="engine netlist")
    parser.add_argument("--out", default="build/dat_tile/xprop", help="work folder")
    parser.add_argument("--expect-unknown", metavar="OUTPUT",
                        help="pass only if the bench reports this output unknown (fault runs)")
    parser.add_argument("--timeout", type=int, default=TIMEOUT, help="seconds for each tool")
    args = parser.parse_args()
    os.chdir(ROOT)

    # Inputs
    for path in [args.tile, args.engine] + BENCH:
        if not os.path.isfile(path):
            fail("%s is missing" % path)
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "verilog", "stdcell")
    if not os.environ.get("FLOW_HOME") or not os.path.isdir(kit):
        fail("kit models not found under $FLOW_HOME (%s)" % kit)
    os.makedirs(args.out, exist_ok=True)

    # Models
    netlists = [args.engine, args.tile]
    used = cells_used(netlists)
    library = os.path.join(args.out, "asap7_cells.v")
    defined, suffixes, flops = cell_library(kit, used, library)
    for path in BENCH + netlists:
        with open(path) as handle:
            defined |= set(MODULE.findall(handle.read()))
    missing = sorted(used - defined)
    if missing:
        fail("no model for %s" % ", ".join(missing))
    kit_cells = [cell for cell in used if "_ASAP7_75t_" in cell]
    print("xprop: %d kit cell types in the netlists, models for %s, %d flop models with %s ns clock to Q"
          % (len(kit_cells), " ".join(suffixes), flops, CLOCK_TO_Q))

    found = macro_paths(netlists, "dat_tile")
    if len(found) != MACRO_COUNT:
        fail("%d macros found under dat_tile, expected %d" % (len(found), MACRO_COUNT))
    macro_checks(found, os.path.join(args.out, "xprop_macros.svh"))
    print("xprop: %d macros, their enables checked" % len(found))

    # Compile
    # Without -gspecify the kit's specify blocks are skipped, and the delayed
    # copies of its timing checks become plain copies of the pins.
    image = os.path.join(args.out, "xprop.vvp")
    if os.path.exists(image):
        os.remove(image)
    compile_log = os.path.join(args.out, "compile.log")
    command = ["iverilog", "-g2012", "-s", "xprop_tb", "-I", args.out, "-o", image] \
        + BENCH + [library] + netlists
    code, compile_seconds = run(command, compile_log, args.timeout)
    if code != 0 or not os.path.isfile(image):
        tail(compile_log)
        fail("compile ended with %s, see %s" % ("a time-out" if code is None else "exit %d" % code,
                                                 compile_log))
    print("xprop: compiled in %.0f s" % compile_seconds)

    # Simulate
    sim_log = os.path.join(args.out, "sim.log")
    code, sim_seconds = run(["vvp", "-n", image], sim_log, args.timeout)
    with open(sim_log) as handle:
        lines = handle.read().splitlines()
    unknown = []
    start = None
    checked = None
    verdict = None
    last = ""
    for line in lines:
        match = re.match(r"XPROP START (\d+) signals unknown", line)
        if match:
            start = int(match.group(1))
        if line.startswith("XPROP LAST "):
            last = line[len("XPROP LAST "):]
        match = re.match(r"XPROP UNKNOWN (\S+) = (\S+) at cycle (\d+)", line)
        if match:
            unknown.append(match.groups())
        match = re.match(r"XPROP CHECKED (\d+) signals on (\d+) cycles, cycles (\d+) to (\d+)", line)
        if match:
            checked = tuple(int(value) for value in match.groups())
        match = re.match(r"XPROP (PASS|FAIL)\b", line)
        if match:
            verdict = match.group(1)
    print("xprop: simulated in %.0f s" % sim_seconds)

    finished = checked is not None and checked[0] > 0 and verdict is not None
    if code is None or not finished or (verdict == "PASS") != (code == 0) \
            or (verdict == "PASS") != (not unknown):
        tail(sim_log)
        fail("simulation did not finish cleanly (exit %s), see %s" % (code, sim_log))

    if not start:
        fail("no signal was unknown before the first clock edge, so the models start known")
    print("xprop: %d signals unknown before the first clock edge" % start)
    pins = {pin for cell in MACRO_PINS.values() for pin, qualifier in cell}
    ports = [item for item in last.split() if item.split("=")[0].rsplit(".", 1)[-1] not in pins]
    enables = [item.split("=")[1] for item in last.split() if item not in ports]
    print("xprop: last cycle %s" % " ".join(ports))
    print("xprop: last cycle macro enables, %d at 0, %d at 1"
          % (enables.count("0"), enables.count("1")))
    for name, value, cycle in unknown:
        print("UNKNOWN %-24s %-10s from cycle %s" % (name, value, cycle))
    print("xprop: %d signals checked on cycles %d to %d after reset release, %d unknown"
          % (checked[0], checked[2], checked[3], len(unknown)))

    if args.expect_unknown:
        if any(name == args.expect_unknown for name, value, cycle in unknown):
            print("xprop: PASS, fault seen as unknown %s" % args.expect_unknown)
            return 0
        print("xprop: FAIL, fault not seen, %s stayed known" % args.expect_unknown)
        return 1
    if unknown:
        print("xprop: FAIL, %d control signals unknown" % len(unknown))
        return 1
    print("xprop: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
