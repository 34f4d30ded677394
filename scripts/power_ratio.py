#!/usr/bin/env python3
# ============================================================================
# power_ratio.py : virus over workload cell power, SLVT, macro power
# ============================================================================
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
KIT_MODELS = os.path.join(KIT, "verilog", "stdcell")

# ============================================================================
# Limits
# ============================================================================
# The specification's values
RATIO_MIN         = 1.3
SLVT_PCT          = 32.0
MACRO_MW          = {"dat_engine": 10.0, "dat_tile": 45.0}

# Own bars on the figures above
MACRO_TOLERANCE   = 0.01
ANNOTATED_MIN_PCT = 95.0

LEVELS = ["dat_engine", "dat_tile"]
RUNS = ["workload", "virus"]
CONFIG = {"dat_engine": "signoff/dat_engine.toml", "dat_tile": "signoff/dat_tile.toml"}
SCOPE = {"dat_engine": "power_window/bench/dut/u_engine0", "dat_tile": "power_window/bench/dut"}
GATE_ENGINE = "dat_engine_gates"
VT_SUFFIXES = ("L", "R", "SL")
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "CORE_ANTENNACELL"}

# A tile set is 512 KV beats, and the landing buffer takes one beat every four
# cycles, so the engines start on their first tile this long after the stream.
FIRST_TILE_CYCLES = 512 * 4
SIM_SEED = 1
THREADS = 4
SIM_TIMEOUT = 3600
POWER_TIMEOUT = 3600

failures = []


def fail(message):
    failures.append(message)
    print("power_ratio: FAIL %s" % message)


def run(command, log, timeout, cwd=ROOT, env=None):
    print("power_ratio: %s" % " ".join(command))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout, env=env)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def read_text(path):
    with open(path) as handle:
        return handle.read()


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


# ============================================================================
# Netlists
# ============================================================================
def write_netlist(database, netlist, log):
    script = netlist + ".tcl"
    write_text(script, "read_db %s\nwrite_verilog %s\n" % (database, netlist))
    status = run(["openroad", "-no_init", "-no_splash", "-exit", script], log, 600)
    if status != 0 or not os.path.isfile(netlist):
        fail("no netlist written from %s (see %s)" % (database, log))
        return False
    return True


def rename_engine(engine_netlist, tile_netlist, out_dir):
    # Engine 0 runs as gates and the other three as RTL, so the netlist's
    # module takes its own name and only u_engine0 points at it.
    engine_text = read_text(engine_netlist)
    engine_text, count = re.subn(r"^module dat_engine\b", "module " + GATE_ENGINE, engine_text,
                                 flags=re.M)
    if count != 1:
        fail("%s holds %d dat_engine modules" % (engine_netlist, count))
    engine_out = os.path.join(out_dir, GATE_ENGINE + ".v")
    write_text(engine_out, engine_text)

    tile_text = read_text(tile_netlist)
    tile_text, count = re.subn(r"^(\s*)dat_engine(\s+u_engine0\b)", r"\1%s\2" % GATE_ENGINE,
                               tile_text, flags=re.M)
    if count != 1:
        fail("%s instantiates u_engine0 %d times" % (tile_netlist, count))
    tile_out = os.path.join(out_dir, "dat_tile_gates.v")
    write_text(tile_out, tile_text)
    return engine_out, tile_out


# ============================================================================
# Cell models
# ============================================================================
# The kit's sequential models are UDP tables, which Verilator does not take,
# so the flops and the clock gate are written here from their Liberty
# functions. The combinational models are the kit's, copied for each Vt.
FLOP_MODELS = """
module DFFHQNx{size}_ASAP7_75t_{vt} (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module SDFHx{size}_ASAP7_75t_{vt} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""

SINGLE_MODELS = """
module DFFASRHQNx1_ASAP7_75t_{vt} (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule

"""

# The tile's trunk gives each clock gate its x4 twin
GATE_MODEL = """
module ICGx{size}_ASAP7_75t_{vt} (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

PHYSICAL_MODEL = """
module {name}_ASAP7_75t_{vt};
endmodule
"""
PHYSICAL_CELLS = ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10")


def write_models(path):
    sources = sorted(glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")))
    sources = [source for source in sources if "_SEQ_" not in source]
    if len(sources) != 4:
        fail("expected four combinational model files in %s, found %d" % (KIT_MODELS, len(sources)))
        return False
    text = ""
    for source in sources:
        body = read_text(source)
        body = re.sub(r"`ifdef\s+_udp_def_\w+.*?`endif", "", body, flags=re.S)
        body = re.sub(r"^\s*primitive\b.*?^\s*endprimitive", "", body, flags=re.S | re.M)
        text += body
    models = []
    for vt in VT_SUFFIXES:
        models.append(re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + vt, text))
        models += [FLOP_MODELS.format(size=size, vt=vt) for size in (1, 2, 3)]
        models.append(SINGLE_MODELS.format(vt=vt))
        models += [GATE_MODEL.format(size=size, vt=vt) for size in (1, 4)]
        models += [PHYSICAL_MODEL.format(name=name, vt=vt) for name in PHYSICAL_CELLS]
    write_text(path, "\n".join(models))
    return True


# ============================================================================
# Simulation
# ============================================================================
# The bench runs one level down, so that the window can be cut from outside
# without touching it. The second pass stops at the window's end. Verilator
# dumps the whole design whatever scope is given, so the package is left out
# (a second top scope) and so are the RTL engines' units, which no level reads.
WINDOW_MODULE = """
module power_window;
  dat_tile_tb bench ();

  real   from_ns;
  real   to_ns;
  string file_name;

  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)
        && $value$plusargs("power_file=%s", file_name)) begin
      #(from_ns);
      $dumpfile(file_name);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power window %0.1f to %0.1f ns written to %s", from_ns, to_ns, file_name);
      $finish;
    end
  end
endmodule
"""


TRACE_CONFIG = """`verilator_config
tracing_off -file "*/tb/dat_tile_tb_pkg.sv"
tracing_off -file "*/rtl/common/*"
"""


def build_bench(out_dir, models, engine_gates, tile_gates):
    with open(os.path.join(ROOT, "designs", "dat_engine.json")) as handle:
        engine = json.load(handle)
    with open(os.path.join(ROOT, "design.json")) as handle:
        tile = json.load(handle)
    rtl = [os.path.join(ROOT, path) for path in engine["files"]]
    bench = [os.path.join(ROOT, path) for path in tile["bench"]["files"]]
    packages = [path for path in bench if path.endswith("_pkg.sv")]
    bench = [path for path in bench if path not in packages]
    macro_models = sorted(glob.glob(os.path.join(ROOT, "tb", "macros", "*.sv")))
    window = os.path.join(out_dir, "power_window.sv")
    write_text(window, WINDOW_MODULE)
    config = os.path.join(out_dir, "trace.vlt")
    engine_units = [path for path in rtl if "/rtl/engine/" in path and not path.endswith("/dat_engine.sv")]
    write_text(config, TRACE_CONFIG + "".join('tracing_off -file "%s"\n' % path for path in engine_units))

    obj = os.path.join(out_dir, "obj")
    command = ["verilator", "--binary", "--timing", "--trace-vcd", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTITOP",
               "-Wno-SPECIFYIGN", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
               "--build-jobs", str(THREADS), "--verilate-jobs", str(THREADS),
               "--output-split", "20000", "--output-split-cfuncs", "2000",
               "--Mdir", obj, "--top-module", "power_window", "-o", "power_bench", config]
    command += packages + [models] + macro_models + rtl + [engine_gates, tile_gates] + bench + [window]
    log = os.path.join(out_dir, "build.log")
    status = run(command, log, SIM_TIMEOUT)
    binary = os.path.join(obj, "power_bench")
    if status != 0 or not os.path.isfile(binary):
        fail("the gate bench did not build (see %s)" % log)
        return None
    return binary


def bench_lines(log):
    # Verilator's own closing report starts with "- "
    return [line.rstrip() for line in read_text(log).splitlines() if not line.startswith("- ")]


def figures(lines):
    found = {}
    for line in lines:
        match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


# Verilator writes a cell's scope with its name as the netlist spells it,
# while OpenDB keeps the bus brackets of a flattened name escaped. The
# header's scope names are escaped to match, and the value changes are copied
# unchanged.
def escape_scopes(raw, vcd):
    escaped = 0
    with open(raw) as source, open(vcd, "w") as target:
        for line in source:
            match = re.match(r"^(\s*\$scope module )(\S+)( \$end\s*)$", line)
            if match and re.search(r"[\[\]]", match.group(2)):
                name = re.sub(r"(?<!\\)([\[\]])", r"\\\1", match.group(2))
                line = match.group(1) + name + match.group(3)
                escaped += 1
            target.write(line)
            if line.startswith("$enddefinitions"):
                break
        while True:
            block = source.read(1 << 24)
            if not block:
                break
            target.write(block)
    return escaped


def simulate(binary, out_dir, test, period_ns):
    common = [binary, "+verilator+seed+%d" % SIM_SEED, "+test=" + test, "+period_ns=%g" % period_ns]

    # Whole run, to show that it passes on gates and to find its stream
    log = os.path.join(out_dir, "sim_%s.log" % test)
    status = run(common, log, SIM_TIMEOUT)
    if status is None:
        fail("the %s run timed out" % test)
        return None
    lines = bench_lines(log)
    if status != 0 or not lines or lines[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail("the %s run did not pass on gates (see %s)" % (test, log))
        return None
    found = figures(lines)
    if "stream_start_ns" not in found or "stream_end_ns" not in found:
        fail("the %s run printed no stream window" % test)
        return None

    # Window of steady streaming
    start_ns = found["stream_start_ns"] + FIRST_TILE_CYCLES * period_ns
    end_ns = found["stream_end_ns"]
    if end_ns <= start_ns:
        fail("the %s stream ends at %.1f ns, before the first tile is in at %.1f ns"
             % (test, end_ns, start_ns))
        return None
    raw = os.path.join(out_dir, "%s_raw.vcd" % test)
    vcd = os.path.join(out_dir, "%s.vcd" % test)
    for path in (raw, vcd):
        if os.path.exists(path):
            os.remove(path)
    window_log = os.path.join(out_dir, "sim_%s_window.log" % test)
    status = run(common + ["+power_from_ns=%.3f" % start_ns, "+power_to_ns=%.3f" % end_ns,
                           "+power_file=" + raw], window_log, SIM_TIMEOUT)
    closed = any(line.startswith("power window ") for line in bench_lines(window_log))
    if status != 0 or not closed or not os.path.isfile(raw) or os.path.getsize(raw) == 0:
        fail("the %s window run wrote no activity (see %s)" % (test, window_log))
        return None
    escaped = escape_scopes(raw, vcd)
    os.remove(raw)
    cycles = (end_ns - start_ns) / period_ns
    print("power_ratio: %s window %.1f to %.1f ns (%.0f cycles), %d scope names escaped"
          % (test, start_ns, end_ns, cycles, escaped))
    return {"vcd": vcd, "from_ns": start_ns, "to_ns": end_ns, "cycles": cycles,
            "figures": found}


# ============================================================================
# Configuration
# ============================================================================
def load_config(path):
    with open(os.path.join(ROOT, path), "rb") as handle:
        config = tomllib.load(handle)
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = load_config(include)
        for key, value in included.items():
            if key == "power" and "power" in config:
                config["power"] = {**value, **config["power"]}
            else:
                config.setdefault(key, value)
    return config


def expand(path, config):
    for name, value in config.get("vars", {}).items():
        path = path.replace("$" + name, value)
    return os.path.expandvars(path)


def macro_libs(config):
    libs = []
    for macro in config.get("macro", []):
        typical = macro.get("lib", {}).get("typical")
        if typical:
            libs.append(expand(typical, config))
    return libs


# ============================================================================
# Database contents
# ============================================================================
# Run under OpenROAD's Python, which has odb; prints one JSON line.
def inspect(database):
    import odb
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    macros = {}
    cells = {vt: 0 for vt in VT_SUFFIXES}
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] = macros.get(master.getName(), 0) + 1
            continue
        if master.getType() in PHYSICAL_TYPES:
            continue
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", master.getName())
        if match:
            cells[match.group(1)] += 1
        else:
            unknown.append(master.getName())
    print("INSPECT " + json.dumps({"macros": macros, "cells": cells, "unknown": sorted(set(unknown))}))


def contents(database, log):
    command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__), "--",
               "--inspect", database]
    status = run(command, log, 600)
    for line in read_text(log).splitlines() if os.path.isfile(log) else []:
        if line.startswith("INSPECT "):
            return json.loads(line[len("INSPECT "):])
    fail("no contents read from %s (status %s, see %s)" % (database, status, log))
    return None


def check_slvt(level, found):
    total = sum(found["cells"].values())
    if found["unknown"] or total == 0:
        fail("%s: cells without a Vt suffix: %s" % (level, ", ".join(found["unknown"][:5]) or "no cells"))
        return None
    share = 100.0 * found["cells"]["SL"] / total
    print("power_ratio: %s SLVT %d of %d cells, %.2f%% (limit %.0f%%)"
          % (level, found["cells"]["SL"], total, share, SLVT_PCT))
    if share > SLVT_PCT:
        fail("%s: SLVT share %.2f%% is over %.0f%%" % (level, share, SLVT_PCT))
    return share


# The tile's engines count with their own SRAMs, which is how the
# specification states the tile's 45.0 mW.
def check_macros(level, found, configs, engine_mw):
    figures = configs[level].get("power", {}).get("macro_mw", {})
    total = 0.0
    for master, count in sorted(found["macros"].items()):
        if master == "dat_engine":
            if engine_mw is None:
                fail("%s: no engine macro power to count its %d engines with" % (level, count))
                return None
            each = engine_mw
        elif master in figures:
            each = figures[master]
        else:
            fail("%s: no power.macro_mw for %s" % (level, master))
            return None
        total += count * each
        print("power_ratio: %s macro %-18s %2d x %5.2f mW = %6.2f mW" % (level, master, count, each,
                                                                         count * each))
    expected = MACRO_MW[level]
    print("power_ratio: %s macro power %.2f mW (specified %.1f mW)" % (level, total, expected))
    if abs(total - expected) > MACRO_TOLERANCE * expected:
        fail("%s: macro power %.2f mW is not the specified %.1f mW" % (level, total, expected))
    return total


# ============================================================================
# Power
# ============================================================================
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def parse_power(report):
    groups = {}
    for line in read_text(report).splitlines():
        match = re.match(r"^(\w+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$", line.strip())
        if match and match.group(1) in GROUPS:
            groups[match.group(1)] = [float(value) for value in match.group(2, 3, 4, 5)]
    return groups


def parse_annotation(log):
    text = read_text(log)
    match = re.search(r"^Annotated (\d+) pin activities\.", text, flags=re.M)
    rows = {}
    for line in text.splitlines():
        row = re.match(r"^(\w+)\s+(\d+)$", line.strip())
        if row:
            rows[row.group(1)] = int(row.group(2))
    return (int(match.group(1)) if match else None), rows


# A routed database is extracted, and a placed one estimated. Clocks are
# propagated once the database has its clock tree (stage 6 and after).
def parasitics(database):
    stage = os.path.basename(database)
    if stage.startswith("6_final"):
        return "extract"
    if re.match(r"^[6-9]_", stage):
        return "placement_tree"
    return "placement"


def level_power(level, database, extraction, config, vcd, out_dir, tag):
    report = os.path.join(out_dir, "%s_%s_power.rpt" % (level, tag))
    log = os.path.join(out_dir, "%s_%s_power.log" % (level, tag))
    for path in (report, log):
        if os.path.exists(path):
            os.remove(path)
    env = dict(os.environ, DESIGN=level, FLOW_THREADS=str(THREADS), CORNER="TT", INPUT_DB=database,
               MACRO_LIBS=" ".join(macro_libs(config)), SDC="constraints/%s.sdc" % level, DAT_MODE="func",
               PARASITICS=extraction, VCD=vcd, SCOPE=SCOPE[level], REPORT=report)
    env.pop("SIGNOFF_MODE", None)
    env.pop("CORNERS", None)
    status = run(["openroad", "-no_init", "-no_splash", "-exit", "scripts/power_ratio.tcl"], log,
                 POWER_TIMEOUT, env=env)
    if status != 0 or not os.path.isfile(report):
        fail("%s %s: report_power did not run (status %s, see %s)" % (level, tag, status, log))
        return None
    groups = parse_power(report)
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        fail("%s %s: report_power has no %s line" % (level, tag, ", ".join(missing)))
        return None
    annotated, rows = parse_annotation(log)
    if annotated is None or not rows:
        fail("%s %s: no annotation counts in %s" % (level, tag, log))
        return None
    pins = sum(rows.values())
    share = 100.0 * rows.get("vcd", 0) / pins if pins else 0.0
    cells_mw = (groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]) * 1e3
    print("power_ratio: %s %s cells %.3f mW (total %.3f, macros %.3f), %d of %d pins from the VCD (%.1f%%)"
          % (level, tag, cells_mw, groups["Total"][3] * 1e3, groups["Macro"][3] * 1e3, rows.get("vcd", 0),
             pins, share))
    if share < ANNOTATED_MIN_PCT:
        fail("%s %s: only %.1f%% of the pins have simulated activity (at least %.0f%%)"
             % (level, tag, share, ANNOTATED_MIN_PCT))
    return {"cells_mw": cells_mw, "groups": groups, "annotated_pct": share}


# ============================================================================
# Main
# ============================================================================
def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/power_ratio", help="folder for netlists, bench and reports")
    parser.add_argument("--stage", default="6_final", choices=["5_place", "6_final"],
                        help="database of both levels")
    parser.add_argument("--build", default="build", help="folder that holds each level's databases")
    parser.add_argument("--db", action="append", default=[], metavar="LEVEL=FILE",
                        help="read this database for a level instead of the stage's")
    parser.add_argument("--vcd", action="append", default=[], metavar="RUN=FILE",
                        help="take a run's activity from this VCD instead of simulating it")
    parser.add_argument("--inspect", help=argparse.SUPPRESS)
    return parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])


def activities(args, databases, out_dir):
    known = len(failures)
    given = {}
    for item in args.vcd:
        run_name, _, path = item.partition("=")
        if run_name not in RUNS or not os.path.isfile(path):
            fail("--vcd %s names no run of %s or no file" % (item, ", ".join(RUNS)))
            continue
        given[run_name] = {"vcd": os.path.abspath(path), "from_ns": None, "to_ns": None, "cycles": None}
    if len(failures) > known or all(run_name in given for run_name in RUNS):
        return given

    sim_dir = os.path.join(out_dir, "sim")
    os.makedirs(sim_dir, exist_ok=True)
    netlists = {}
    for level in LEVELS:
        netlists[level] = os.path.join(sim_dir, "%s_%s.v" % (level, args.stage))
        if not write_netlist(databases[level], netlists[level], netlists[level] + ".log"):
            return given
    engine_gates, tile_gates = rename_engine(netlists["dat_engine"], netlists["dat_tile"], sim_dir)
    models = os.path.join(sim_dir, "cells.v")
    if len(failures) > known or not write_models(models):
        return given
    binary = build_bench(sim_dir, models, engine_gates, tile_gates)
    if binary is None:
        return given
    with open(os.path.join(ROOT, "design.json")) as handle:
        period_ns = json.load(handle)["clocks"][0]["period_ns"]
    for run_name in RUNS:
        if run_name not in given:
            result = simulate(binary, sim_dir, run_name, period_ns)
            if result:
                given[run_name] = result
    return given


def main():
    args = arguments()
    if args.inspect:
        inspect(args.inspect)
        return 0

    out_dir = os.path.join(ROOT, args.out)
    os.makedirs(out_dir, exist_ok=True)
    configs = {level: load_config(CONFIG[level]) for level in LEVELS}
    databases = {level: os.path.join(ROOT, args.build, level, args.stage + ".odb") for level in LEVELS}
    for item in args.db:
        level, _, path = item.partition("=")
        if level not in LEVELS:
            fail("--db %s names no level of %s" % (item, ", ".join(LEVELS)))
        databases[level] = os.path.abspath(path)
    missing = [path for path in databases.values() if not os.path.isfile(path)]
    for path in missing:
        fail("no database %s" % path)
    if failures:
        return 1
    for level in LEVELS:
        print("power_ratio: %s reads %s with %s parasitics" % (level, databases[level],
                                                                 parasitics(databases[level])))

    # SLVT share and macro power
    engine_mw = None
    for level in LEVELS:
        found = contents(databases[level], os.path.join(out_dir, "%s_contents.log" % level))
        if found is None:
            continue
        check_slvt(level, found)
        total = check_macros(level, found, configs, engine_mw)
        if level == "dat_engine" and total is not None:
            engine_mw = total

    # Activity of each run
    given = activities(args, databases, out_dir)
    if any(run_name not in given for run_name in RUNS):
        fail("activity missing for %s" % ", ".join(run_name for run_name in RUNS if run_name not in given))
        return summary({}, out_dir)

    # Cell power and ratio
    results = {}
    for level in LEVELS:
        for run_name in RUNS:
            extraction = parasitics(databases[level])
            results[(level, run_name)] = level_power(level, databases[level], extraction, configs[level],
                                                     given[run_name]["vcd"], out_dir, run_name)
    for level in LEVELS:
        workload = results[(level, "workload")]
        virus = results[(level, "virus")]
        if workload is None or virus is None:
            continue
        if workload["cells_mw"] <= 0.0:
            fail("%s: workload cell power is %.3f mW" % (level, workload["cells_mw"]))
            continue
        ratio = virus["cells_mw"] / workload["cells_mw"]
        results[(level, "ratio")] = ratio
        print("power_ratio: %s virus over workload %.3f (at least %.1f)" % (level, ratio, RATIO_MIN))
        if ratio < RATIO_MIN:
            fail("%s: virus over workload cell power is %.3f, under %.1f" % (level, ratio, RATIO_MIN))
    for run_name in RUNS:
        window = given[run_name]
        if window["from_ns"] is not None:
            print("power_ratio: %s window %.1f to %.1f ns, %.0f cycles"
                  % (run_name, window["from_ns"], window["to_ns"], window["cycles"]))
    return summary(results, out_dir)


def summary(results, out_dir):
    record = {"failures": failures, "levels": {}}
    for level in LEVELS:
        record["levels"][level] = {run_name: results[(level, run_name)]["cells_mw"]
                                   for run_name in RUNS if results.get((level, run_name))}
        record["levels"][level]["ratio"] = results.get((level, "ratio"))
        record["levels"][level]["annotated_pct"] = {run_name: results[(level, run_name)]["annotated_pct"]
                                                    for run_name in RUNS if results.get((level, run_name))}
    with open(os.path.join(out_dir, "power_ratio.json"), "w") as handle:
        json.dump(record, handle, indent=2)

    print()
    print("%-12s %14s %14s %8s" % ("Level", "Workload (mW)", "Virus (mW)", "Ratio"))
    for level in LEVELS:
        cells = []
        for run_name in RUNS:
            result = results.get((level, run_name))
            cells.append("%14.3f" % result["cells_mw"] if result else "%14s" % "-")
        ratio = results.get((level, "ratio"))
        print("%-12s %s %s %8s" % (level, cells[0], cells[1], "%.3f" % ratio if ratio else "-"))
    print()
    if failures:
        print("power_ratio: FAIL, %d problems" % len(failures))
        return 1
    print("power_ratio: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
