#!/usr/bin/env python3
# ============================================================================
# check_targets_faults.py : target checks run on damaged database copies
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FAULT_DIR = os.path.join("tests", "faults")
TIMEOUT = 900

FILES = {
    "netlist":   "1_synth.v",
    "cells":     "1_synth_cells.rpt",
    "floorplan": "2_floorplan.odb",
    "pdn":       "3_pdn.odb",
    "placed":    "5_place.odb",
}

# ============================================================================
# Faults
# ============================================================================
# Each row: level, name, base copy, file damaged, the one item that must
# turn from PASS to FAIL, and the fault script with its arguments. "layout"
# is the newest of the placed, grid and floorplan databases, which the
# checker reads for pins, macros and channels; "grid" the newest with a grid.
FAULTS = [
    ("dat_engine", "core_grown",        "clean",    "floorplan", "utilization",
     ["core_grown.py", "--percent", "10"]),
    ("dat_engine", "cell_in_halo",      "clean",    "placed",    "halo_keepout",
     ["cell_in_halo.py", "--macro", "u_accum.g_file[[]1[]]*", "--distance", "1.0"]),
    ("dat_engine", "pin_on_south",      "clean",    "layout",    "pin_sides",
     ["pin_moved.py", "--port", "kv_data[0]", "--edge", "south"]),
    ("dat_engine", "ready_on_north",    "clean",    "layout",    "pin_sides",
     ["pin_moved.py", "--port", "out_ready", "--edge", "north"]),
    ("dat_engine", "bank_turned_r90",   "clean",    "layout",    "macro_rotation",
     ["macro_turned.py", "--macro", "u_kv_banks/g_bank[[]0[]]*", "--orient", "R90", "--halo", "2.0"]),
    ("dat_engine", "bank_pins_west",    "clean",    "layout",    "macro_pin_edge",
     ["macro_turned.py", "--macro", "u_kv_banks/g_bank[[]3[]]*", "--orient", "R0", "--halo", "2.0"]),
    ("dat_engine", "pin_on_m7",         "clean",    "floorplan", "signal_pin_layer",
     ["pin_on_layer.py", "--port", "kv_data[0]", "--layer", "M7"]),
    ("dat_engine", "strap_on_m7",       "clean",    "grid",      "grid_layers",
     ["grid_strap.py", "--net", "VDD", "--layer", "M7"]),
    ("dat_engine", "supply_pin_m5",     "clean",    "grid",      "supply_pin_layer",
     ["supply_pin_layer.py", "--net", "VDD", "--layer", "M5"]),
    ("dat_engine", "netlist_no_twin",   "clean",    "netlist",   "scan_twin_netlist",
     ["netlist_edit.py", "--no-twin", "DFFASRHQNx1_ASAP7_75t_L"]),
    ("dat_engine", "placed_no_twin",    "clean",    "placed",    "scan_twin_placed",
     ["flop_without_twin.py", "--master", "DFFASRHQNx1_ASAP7_75t_L"]),
    ("dat_engine", "netlist_slvt_40",   "clean",    "netlist",   "slvt_netlist",
     ["netlist_edit.py", "--slvt", "40"]),
    ("dat_engine", "placed_slvt_40",    "clean",    "placed",    "slvt_placed",
     ["slvt_swap.py", "--percent", "40"]),
    ("dat_engine", "chain_1600",        "stitched", "placed",    "scan_chain_length",
     ["scan_chains.py", "--first", "1600", "--mix", "-1"]),
    ("dat_engine", "chain_two_clocks",  "stitched", "placed",    "scan_clock_mixing",
     ["scan_chains.py", "--first", "0", "--mix", "10"]),
    ("dat_tile",   "engine_14um",       "clean",    "layout",    "channel_width",
     ["engine_moved.py", "--engine", "u_engine3", "--dx", "4.1", "--dy", "0"]),
    ("dat_tile",   "engine_r180",       "clean",    "layout",    "engine_orient",
     ["macro_turned.py", "--macro", "u_engine1", "--orient", "R180", "--halo", "0"]),
    ("dat_tile",   "ring_pin_north",    "clean",    "layout",    "pin_sides",
     ["pin_moved.py", "--port", "ring_tile[0]", "--edge", "north"]),
    ("dat_tile",   "buffer_turned_r90", "clean",    "layout",    "macro_rotation",
     ["macro_turned.py", "--macro", "u_kv/gen_macro[[]1[]]*", "--orient", "R90", "--halo", "2.0"]),
    ("dat_tile",   "buffer_pins_west",  "clean",    "layout",    "macro_pin_edge",
     ["macro_turned.py", "--macro", "u_kv/gen_macro[[]0[]]*", "--orient", "R0", "--halo", "2.0"]),
    ("dat_tile",   "pin_on_m8",         "clean",    "floorplan", "signal_pin_layer",
     ["pin_on_layer.py", "--port", "kv_valid", "--layer", "M8"]),
    ("dat_tile",   "cell_in_halo",      "clean",    "placed",    "halo_keepout",
     ["cell_in_halo.py", "--macro", "u_kv/gen_macro[[]0[]]*", "--distance", "1.0"]),
    ("dat_tile",   "netlist_no_twin",   "clean",    "netlist",   "scan_twin_netlist",
     ["netlist_edit.py", "--no-twin", "DFFASRHQNx1_ASAP7_75t_L"]),
    ("dat_tile",   "chain_1600",        "stitched", "placed",    "scan_chain_length",
     ["scan_chains.py", "--first", "1600", "--mix", "-1"]),
    ("dat_tile",   "chain_two_clocks",  "stitched", "placed",    "scan_clock_mixing",
     ["scan_chains.py", "--first", "0", "--mix", "10"]),
]

LINE = re.compile(r"^(PASS|FAIL|NOT-YET)\s+(\S+)\s+(\S+)\s+(\S+)")
SUMMARY = re.compile(r"^check_targets: \S+ \d+ items, \d+ failed")


# ============================================================================
# Steps
# ============================================================================
def run(command, log):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT)
        except subprocess.TimeoutExpired:
            handle.write("\ncheck_targets_faults: timed out after %d s\n" % TIMEOUT)
            return None
    return result.returncode


def check(level, folder):
    # Statuses by item, or None when the checker did not finish its report
    log = os.path.join(folder, "check.log")
    code = run(["openroad", "-threads", "1", "-python", "-exit", "scripts/check_targets.py", "--",
                "--level", level, "--dir", folder], log)
    statuses = {}
    finished = False
    with open(os.path.join(ROOT, log)) as handle:
        for line in handle:
            match = LINE.match(line)
            if match:
                statuses[match.group(2)] = (match.group(1), match.group(3))
            if SUMMARY.match(line):
                finished = True
    if code is None or not finished or code not in (0, 1):
        return None, code
    return statuses, code


def snapshot(level, source, work):
    # The flow may rewrite its databases during the run, so the clean set is
    # copied once, with its times.
    folder = os.path.join(work, level, "clean")
    if os.path.isdir(os.path.join(ROOT, folder)):
        shutil.rmtree(os.path.join(ROOT, folder))
    os.makedirs(os.path.join(ROOT, folder))
    for name in FILES.values():
        path = os.path.join(ROOT, source or os.path.join("build", level), name)
        if os.path.isfile(path):
            shutil.copy2(path, os.path.join(ROOT, folder, name))
    return folder


def linked_copy(base, folder):
    # Every file of the base is linked, and the fault script replaces the
    # link of the file that it damages with a real file.
    if os.path.isdir(os.path.join(ROOT, folder)):
        shutil.rmtree(os.path.join(ROOT, folder))
    os.makedirs(os.path.join(ROOT, folder))
    for name in FILES.values():
        source = os.path.join(ROOT, base, name)
        if os.path.lexists(source):
            os.symlink(os.path.realpath(source), os.path.join(ROOT, folder, name))


def target_file(folder, kind):
    def present(key):
        return os.path.exists(os.path.join(ROOT, folder, FILES[key]))
    if kind == "layout":
        order = ["placed", "pdn", "floorplan"]
    elif kind == "grid":
        order = ["placed", "pdn"]
    else:
        order = [kind]
    for key in order:
        if present(key):
            return os.path.join(folder, FILES[key])
    return None


def damage(script, arguments, path, log):
    if script == "netlist_edit.py":
        command = [sys.executable, os.path.join(FAULT_DIR, script), "--netlist", path] + arguments
    else:
        command = ["openroad", "-threads", "1", "-python", "-exit", os.path.join(FAULT_DIR, script),
                   "--", "--db", path] + arguments
    return run(command, log)


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", default=["dat_engine", "dat_tile"])
    parser.add_argument("--only", nargs="*", default=None, help="fault names to run")
    parser.add_argument("--source", help="folder of the level's files, instead of build/LEVEL")
    parser.add_argument("--work", default=os.path.join("build", "checks", "target_faults"),
                        help="folder for the damaged copies")
    args = parser.parse_args()
    os.chdir(ROOT)
    problems = 0

    for level in args.levels:
        print("=== %s" % level)
        bases = {}
        clean = snapshot(level, args.source, args.work)
        statuses, code = check(level, clean)
        if statuses is None:
            print("ERROR   clean run of %s did not finish (exit %s), see %s/check.log" % (level, code, clean))
            problems += 1
            continue
        failing = sorted(item for item, (status, value) in statuses.items() if status == "FAIL")
        print("%-7s clean %s: %d items, failing: %s" % ("PASS" if code == 0 else "FAIL", level,
                                                          len(statuses), " ".join(failing) or "none"))
        if code != 0:
            problems += 1
        bases["clean"] = (clean, statuses)

        rows = [row for row in FAULTS if row[0] == level and (args.only is None or row[1] in args.only)]
        if any(row[2] == "stitched" for row in rows):
            folder = os.path.join(args.work, level, "stitched")
            linked_copy(clean, folder)
            path = target_file(folder, "placed")
            built = path is not None and damage("scan_chains.py", ["--first", "0", "--mix", "-1"], path,
                                                os.path.join(folder, "fault.log")) == 0
            stitched = check(level, folder)[0] if built else None
            if stitched is None:
                print("ERROR   stitched copy of %s not made or not checked, see %s" % (level, folder))
                problems += 1
            else:
                chain_items = ("scan_chain_length", "scan_clock_mixing")
                good = all(stitched.get(item, ("absent",))[0] == "PASS" for item in chain_items)
                shown = " ".join("%s=%s" % (item, stitched.get(item, ("absent",))[0]) for item in chain_items)
                print("%-7s stitched %s: %s" % ("PASS" if good else "FAIL", level, shown))
                if not good:
                    problems += 1
                bases["stitched"] = (folder, stitched)

        for _, name, base, kind, item, command in rows:
            if base not in bases:
                print("NOT-RUN %-18s %-18s no %s base copy" % (name, item, base))
                problems += 1
                continue
            # Every fault starts from the clean copy. The chain faults are
            # judged against the stitched copy, which is the clean one where
            # the flow has stitched chains already.
            base_statuses = bases[base][1]
            folder = os.path.join(args.work, level, name)
            linked_copy(clean, folder)
            path = target_file(folder, kind)
            if path is None:
                print("NOT-RUN %-18s %-18s no %s file for this level yet" % (name, item, kind))
                problems += 1
                continue
            if damage(command[0], command[1:], path, os.path.join(folder, "fault.log")) != 0:
                print("ERROR   %-18s %-18s the fault script failed, see %s/fault.log" % (name, item, folder))
                problems += 1
                continue
            statuses, code = check(level, folder)
            if statuses is None:
                print("ERROR   %-18s %-18s the checker did not finish, see %s/check.log" % (name, item, folder))
                problems += 1
                continue
            changed = {key: (base_statuses.get(key, ("absent", "-"))[0], statuses.get(key, ("absent", "-"))[0])
                       for key in set(base_statuses) | set(statuses)
                       if base_statuses.get(key, ("absent",))[0] != statuses.get(key, ("absent",))[0]}
            caught = changed == {item: ("PASS", "FAIL")}
            measured = statuses.get(item, ("absent", "-"))[1]
            before = base_statuses.get(item, ("absent", "-"))[1]
            others = ", ".join("%s %s->%s" % (key, *change) for key, change in sorted(changed.items())
                               if key != item)
            print("%-7s %-18s %-18s %s -> %s%s" % ("CAUGHT" if caught else "MISSED", name, item, before,
                                                  measured, ("  also: " + others) if others else ""))
            if not caught:
                problems += 1

    print("check_targets_faults: %d problems" % problems)
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
