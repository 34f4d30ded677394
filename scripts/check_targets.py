# ============================================================================
# check_targets.py : floorplan, layer and scan targets on OpenDB
# ============================================================================
import argparse
import collections
import fnmatch
import os
import re
import sys

import odb

# ============================================================================
# Limits
# ============================================================================
# The specification's values, one place for both levels.
LIMITS = {
    "dat_engine": {
        "utilization_pct":  56.0,
        "utilization_band": 1.0,
        "channel_um":       None,
        "signal_layer":     "M6",
        "supply_pin_layer": "M6",
        "grid_layers":      ("M1", "M6"),
    },
    # The tile's outline follows from the engines, the 10 um channels and the
    # bands that the top macros set, so its utilization is reported only.
    "dat_tile": {
        "utilization_pct":  None,
        "utilization_band": None,
        "channel_um":       10.0,
        "signal_layer":     "M7",
        "supply_pin_layer": None,
        "grid_layers":      ("M1", "M9"),
    },
}
CHAIN_FLOPS = 1500
SLVT_PCT = 32.0

# Each level's OpenROAD settings and make targets in flow.mk
FLOW_ENV = {"dat_engine": "ENGINE_ENV", "dat_tile": "TILE_ENV"}
FLOW_TARGET = {"dat_engine": "engine-", "dat_tile": "tile-"}

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
# The engine goes by direction, but for the output port's names, which stand
# on the south edge whatever their direction. The tile goes by name, first
# match wins.
ENGINE_EDGES = {"INPUT": "north", "OUTPUT": "south"}
ENGINE_SOUTH = ["out_*"]
TILE_EDGES = [
    ("north", ["kv_*", "q_*"]),
    ("south", ["out_*", "clk", "rst_n", "test_mode", "scan_*"]),
    ("west",  ["ring_*"]),
]

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------
TURNED = {"R90", "R270", "MXR90", "MYR90"}
ENGINE_ORIENTS = {"R0", "MY"}
PARTITION = "dat_engine"

# Where each SRAM's pin edge must point. "centre" means towards the middle of
# the core on the pin edge's axis. The engine's accumulators face west, into
# the slot that each one closes on its east side.
PIN_FACING = {
    "dat_engine": {"fakeram_256x128": "centre", "fakeregfile_64x64": "west"},
    "dat_tile":   {"fakeram_256x128": "centre", "fakeram7_64x256": "centre"},
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
SCAN_TWINS = [
    (r"DFFHQNx([123])_(ASAP7_75t_\w+)$", r"SDFHx\1_\2"),
    (r"DFFHQx4_(ASAP7_75t_\w+)$",        r"SDFHx4_\1"),
    (r"DFFLQNx([123])_(ASAP7_75t_\w+)$", r"SDFLx\1_\2"),
    (r"DFFLQx4_(ASAP7_75t_\w+)$",        r"SDFLx4_\1"),
]
FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
# The reset and level synchronizers keep their plain flops.
SYNCHRONIZER_FLOPS = ["*.stage[12]$*"]

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "CORE_ANTENNACELL"}

# ============================================================================
# Reporting
# ============================================================================
results = []


def report(status, item, measured, limit, details=()):
    results.append(status)
    print("%-7s %-22s %-14s %s" % (status, item, measured, limit))
    for line in details:
        print("        %s" % line)


def verdict(ok):
    return "PASS" if ok else "FAIL"


# ============================================================================
# Inputs
# ============================================================================
def parse_args():
    parser = argparse.ArgumentParser(prog="check_targets.py")
    parser.add_argument("--level", required=True, choices=sorted(LIMITS))
    parser.add_argument("--dir", help="build folder of the level (default build/LEVEL)")
    parser.add_argument("--floorplan", help="floorplan database")
    parser.add_argument("--pdn", help="power grid database")
    parser.add_argument("--placed", help="placed database")
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--cells-report", help="synthesis cell report")
    parser.add_argument("--root", default=".", help="project root, for flow.mk and flow/")
    argv = [arg for arg in sys.argv[1:] if arg != "--"]
    args = parser.parse_args(argv)
    build = args.dir or os.path.join("build", args.level)
    args.floorplan = args.floorplan or os.path.join(build, "2_floorplan.odb")
    args.pdn = args.pdn or os.path.join(build, "3_pdn.odb")
    args.placed = args.placed or os.path.join(build, "5_place.odb")
    args.netlist = args.netlist or os.path.join(build, "1_synth.v")
    args.cells_report = args.cells_report or os.path.join(build, "1_synth_cells.rpt")
    return args


def load_block(path):
    if not os.path.isfile(path):
        return None, "%s is missing" % path
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        return None, "%s holds no block" % path
    return chip.getBlock(), None


BACKEND_PREFIX = {"dat_engine": "engine", "dat_tile": "tile"}


def flow_settings(root, level):
    # The level's settings line in flow.mk runs over backslash continuations.
    path = os.path.join(root, "flow.mk")
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    match = re.search(r"^%s\s*:?=(.*)$" % FLOW_ENV[level], text, re.M)
    if match is None:
        return None
    settings = {}
    for name, value in re.findall(r"(\w+)=(\"[^\"]*\"|\S+)", match.group(1)):
        settings[name] = value.strip('"')

    # Settings of the stages after placement stand in the level's call of
    # the backend template.
    backend = re.search(r"^\$\(eval \$\(call backend,%s,(.*)$" % BACKEND_PREFIX[level], text, re.M)
    if backend is not None:
        for name, value in re.findall(r"(\w+)=(\"[^\"]*\"|[^\s,]+)", backend.group(1)):
            settings.setdefault(name, value.strip('"'))
    return settings


def flow_scripts(root, level):
    # The scripts that the level's make targets run, and what they source
    with open(os.path.join(root, "flow.mk")) as handle:
        text = handle.read().replace("\\\n", " ")
    names = []
    target = None
    for line in text.split("\n"):
        rule = re.match(r"^([\w%-]+)\s*:(?!=)", line)
        if rule:
            target = rule.group(1)
        elif line.startswith("\t") and target and target.startswith(FLOW_TARGET[level]):
            names.extend(re.findall(r"\bflow/[\w.]+\.(?:tcl|py)\b", line))
    scripts = {}
    while names:
        name = names.pop(0)
        path = os.path.join(root, name)
        if name in scripts or not os.path.isfile(path):
            continue
        with open(path) as handle:
            scripts[name] = handle.read()
        names.extend(re.findall(r"source\s+(flow/[\w.]+\.tcl)", scripts[name]))
        names.extend("flow/%s.py" % module for module in
                     re.findall(r"^import\s+(\w+)", scripts[name], re.M)
                     if os.path.isfile(os.path.join(root, "flow", module + ".py")))
    return scripts


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return (um(block, box.xMin()), um(block, box.yMin()),
            um(block, box.xMax()), um(block, box.yMax()))


def port_key(name):
    # Bus bits sort by number, so scan_in[10] follows scan_in[9].
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def clean_name(name):
    return name.replace("\\", "")


def macros_of(block):
    return sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getName())


def logic_cells(block):
    return [inst for inst in block.getInsts()
            if not inst.getMaster().isBlock() and inst.getMaster().getType() not in PHYSICAL_TYPES]


# ============================================================================
# Database order
# ============================================================================
def check_order(paths):
    present = [(label, path) for label, path in paths if os.path.isfile(path)]
    stale = []
    for (_, first), (_, second) in zip(present, present[1:]):
        if os.path.getmtime(second) < os.path.getmtime(first):
            stale.append("%s is older than %s" % (second, first))
    report(verdict(not stale), "database_order", "%d_stale" % len(stale), "0", stale)


# ============================================================================
# Starting utilization
# ============================================================================
def check_utilization(block, error, limits):
    target = limits["utilization_pct"]
    band = limits["utilization_band"]
    limit = "%.1f+-%.1f%%" % (target, band) if target is not None else "no limit"
    if block is None:
        report("FAIL", "utilization", "-", limit, [error])
        return
    core = block.getCoreArea()
    core_area = um(block, core.dx()) * um(block, core.dy())
    cell_area = 0.0
    macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = um(block, master.getWidth()) * um(block, master.getHeight())
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    if core_area <= 0 or cell_area <= 0:
        report("FAIL", "utilization", "-", limit, ["no core area or no cells on the floorplan"])
        return
    percent = 100.0 * (cell_area + macro_area) / core_area
    status = "INFO" if target is None else verdict(abs(percent - target) <= band)
    report(status, "utilization", "%.2f%%" % percent, limit,
           ["cells %.1f um2, macros %.1f um2, core %.1f um2" % (cell_area, macro_area, core_area)])


# ============================================================================
# Channels between partitions and macros
# ============================================================================
def facing_gaps(boxes, engines):
    # A gap counts when the two boxes overlap in projection and no third box
    # cuts into the strip between them.
    gaps = []
    names = sorted(boxes)
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            if first not in engines and second not in engines:
                continue
            a = boxes[first]
            b = boxes[second]
            x_overlap = min(a[2], b[2]) - max(a[0], b[0])
            y_overlap = min(a[3], b[3]) - max(a[1], b[1])
            if x_overlap > 0 and y_overlap <= 0:
                low, high = (a, b) if a[1] < b[1] else (b, a)
                strip = (max(a[0], b[0]), low[3], min(a[2], b[2]), high[1])
                gap = -y_overlap
            elif y_overlap > 0 and x_overlap <= 0:
                low, high = (a, b) if a[0] < b[0] else (b, a)
                strip = (low[2], max(a[1], b[1]), high[0], min(a[3], b[3]))
                gap = -x_overlap
            else:
                continue
            blocked = any(c[0] < strip[2] and strip[0] < c[2] and c[1] < strip[3] and strip[1] < c[3]
                          for other, c in boxes.items() if other not in (first, second))
            if not blocked:
                gaps.append((gap, first, second))
    return sorted(gaps, reverse=True)


def check_channels(block, error, limits):
    limit = limits["channel_um"]
    if limit is None:
        return
    text = "<=%.1fum" % limit
    if block is None:
        report("FAIL", "channel_width", "-", text, [error])
        return
    macros = macros_of(block)
    engines = {inst.getName() for inst in macros if inst.getMaster().getName() == PARTITION}
    if len(engines) < 2:
        report("FAIL", "channel_width", "-", text, ["%d partitions on the database" % len(engines)])
        return
    boxes = {inst.getName(): box_um(block, inst.getBBox()) for inst in macros}
    gaps = facing_gaps(boxes, engines)
    if not gaps:
        report("FAIL", "channel_width", "-", text, ["no partition faces another block"])
        return
    widest = gaps[0][0]
    details = ["%-7s %.2f um  %s | %s" % ("over" if gap > limit else "gap", gap,
                                           clean_name(first), clean_name(second))
               for gap, first, second in gaps]
    report(verdict(widest <= limit), "channel_width", "%.2fum" % widest, text, details)


# ============================================================================
# Keep-outs
# ============================================================================
def check_keepouts(block, error, halo):
    if halo is None:
        report("FAIL", "halo_keepout", "-", "0", ["no MACRO_HALO for this level in flow.mk"])
        return
    limit = "0_in_%.1fum" % halo
    if block is None:
        report("FAIL", "halo_keepout", "-", limit, [error])
        return
    # Partitions count as macros here, as they do for the flow's tap halo.
    margin = int(round(halo * block.getDbUnitsPerMicron()))
    zones = []
    for inst in macros_of(block):
        box = inst.getBBox()
        zones.append((inst.getName(), box.xMin() - margin, box.yMin() - margin,
                      box.xMax() + margin, box.yMax() + margin))
    if not zones:
        report("FAIL", "halo_keepout", "-", limit, ["no macro on the database"])
        return
    inside = []
    placed = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        placed += 1
        box = inst.getBBox()
        for name, x1, y1, x2, y2 in zones:
            if box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax():
                inside.append("%s in the halo of %s" % (clean_name(inst.getName()), clean_name(name)))
                break
    if placed == 0:
        report("FAIL", "halo_keepout", "-", limit, ["no placed cell on the database"])
        return
    report(verdict(not inside), "halo_keepout", "%d" % len(inside), limit, inside[:10])


# ============================================================================
# Pin sides
# ============================================================================
def pin_edge(block, bterm):
    die = block.getDieArea()
    edges = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            if box.yMax() >= die.yMax():
                edges.add("north")
            if box.yMin() <= die.yMin():
                edges.add("south")
            if box.xMin() <= die.xMin():
                edges.add("west")
            if box.xMax() >= die.xMax():
                edges.add("east")
    return edges


def wanted_edge(level, bterm):
    if level == "dat_engine":
        if any(fnmatch.fnmatchcase(bterm.getName(), pattern) for pattern in ENGINE_SOUTH):
            return "south"
        return ENGINE_EDGES.get(bterm.getIoType())
    name = bterm.getName()
    for edge, patterns in TILE_EDGES:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return edge
    return None


def check_pin_sides(block, error, level):
    if block is None:
        report("FAIL", "pin_sides", "-", "0", [error])
        return
    wrong = []
    count = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        want = wanted_edge(level, bterm)
        have = pin_edge(block, bterm)
        if want is None:
            wrong.append("%s has no edge in the specification" % bterm.getName())
        elif have != {want}:
            wrong.append("%s on %s, wants %s" % (bterm.getName(), " ".join(sorted(have)) or "no edge",
                                                 want))
    if count == 0:
        report("FAIL", "pin_sides", "-", "0", ["no signal port on the database"])
        return
    report(verdict(not wrong), "pin_sides", "%d/%d" % (len(wrong), count), "0", wrong[:10])


# ============================================================================
# Macro orientation
# ============================================================================
# Outward normal of a master edge after each orientation
ORIENT_MAP = {
    "R0":    lambda x, y: (x, y),
    "R90":   lambda x, y: (-y, x),
    "R180":  lambda x, y: (-x, -y),
    "R270":  lambda x, y: (y, -x),
    "MY":    lambda x, y: (-x, y),
    "MX":    lambda x, y: (x, -y),
    "MXR90": lambda x, y: (y, x),
    "MYR90": lambda x, y: (-y, -x),
}
NORMALS = {"west": (-1, 0), "east": (1, 0), "south": (0, -1), "north": (0, 1)}


def master_pin_edge(master):
    # The edge that most signal pin shapes touch
    votes = collections.Counter()
    width = master.getWidth()
    height = master.getHeight()
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                distance = {"west": box.xMin(), "east": width - box.xMax(),
                            "south": box.yMin(), "north": height - box.yMax()}
                votes[min(distance, key=distance.get)] += 1
    return votes.most_common(1)[0][0] if votes else None


def check_orientation(block, error, level):
    if block is None:
        for item in ("macro_rotation", "macro_pin_edge"):
            report("FAIL", item, "-", "0", [error])
        if level == "dat_tile":
            report("FAIL", "engine_orient", "-", "R0|MY", [error])
        return
    macros = macros_of(block)
    if not macros:
        report("FAIL", "macro_rotation", "-", "0", ["no macro on the database"])
        return
    turned = ["%s %s" % (clean_name(inst.getName()), inst.getOrient())
              for inst in macros if inst.getOrient() in TURNED]
    report(verdict(not turned), "macro_rotation", "%d/%d" % (len(turned), len(macros)), "0", turned)

    if level == "dat_tile":
        engines = [inst for inst in macros if inst.getMaster().getName() == PARTITION]
        bad = ["%s %s" % (inst.getName(), inst.getOrient())
               for inst in engines if inst.getOrient() not in ENGINE_ORIENTS]
        if not engines:
            report("FAIL", "engine_orient", "-", "R0|MY", ["no engine on the database"])
        else:
            report(verdict(not bad), "engine_orient", "%d/%d" % (len(bad), len(engines)), "R0|MY", bad)

    core = box_um(block, block.getCoreArea())
    centre = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    rules = PIN_FACING[level]
    wrong = []
    checked = 0
    for inst in macros:
        rule = rules.get(inst.getMaster().getName())
        if rule is None:
            continue
        checked += 1
        edge = master_pin_edge(inst.getMaster())
        if edge is None:
            wrong.append("%s has no signal pin shapes" % clean_name(inst.getName()))
            continue
        normal = ORIENT_MAP[inst.getOrient()](*NORMALS[edge])
        box = box_um(block, inst.getBBox())
        middle = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        if rule == "centre":
            towards = (centre[0] - middle[0]) * normal[0] + (centre[1] - middle[1]) * normal[1]
            good = towards > 0
        else:
            good = normal == NORMALS[rule]
        if not good:
            facing = next(side for side, vector in NORMALS.items() if vector == normal)
            wrong.append("%s %s: pins face %s, want %s" % (clean_name(inst.getName()),
                                                          inst.getOrient(), facing, rule))
    missing = sorted(set(rules) - {inst.getMaster().getName() for inst in macros})
    for name in missing:
        wrong.append("no %s on the database" % name)
    report(verdict(not wrong and checked > 0), "macro_pin_edge", "%d/%d" % (len(wrong), checked),
           "0", wrong)


# ============================================================================
# Routing layers
# ============================================================================
def layer_level(block, name):
    layer = block.getDataBase().getTech().findLayer(name)
    return layer.getRoutingLevel() if layer is not None else None


def signal_layer_setting(scripts, settings):
    # The layers given to set_routing_layers, with environment variables
    # taken from the level's settings in flow.mk
    # A headroom layer above the top is taken as the top when the same
    # script gives it no capacity, and skipped where the level leaves it
    # unset.
    found = []
    for name, text in scripts.items():
        for match in re.finditer(r"set_routing_layers\b[^\n]*?-signal\s+(\S+)", text):
            raw = match.group(1).strip("{}\"")
            if "$::env(HEADROOM_LAYER)" in raw:
                if "HEADROOM_LAYER" not in settings:
                    continue
                closed = re.search(r"set_global_routing_layer_adjustment\s+\$::env\(HEADROOM_LAYER\)"
                                   r"\s+1(\.0*)?\b", text)
                if closed and "TOP_LAYER" in settings:
                    raw = raw.replace("$::env(HEADROOM_LAYER)", "$::env(TOP_LAYER)")
            value = re.sub(r"\$::env\((\w+)\)",
                           lambda env: settings.get(env.group(1), "unset:" + env.group(1)),
                           raw)
            found.append((name, value))
    routes = [name for name, text in scripts.items()
              if re.search(r"^\s*(global_route|detailed_route)\b", text, re.M)]
    return found, routes


def check_layers(floorplan, grid_block, grid_error, level, limits, scripts, settings):
    top = limits["signal_layer"]

    # Flow setting
    found, routes = signal_layer_setting(scripts, settings)
    if not found and not routes:
        report("NOT-YET", "signal_layer_flow", "-", top,
               ["no flow stage routes or sets routing layers yet"])
    elif not found:
        report("FAIL", "signal_layer_flow", "-", top,
               ["%s routes without set_routing_layers -signal" % " ".join(routes)])
    else:
        wrong = []
        for name, value in found:
            match = re.match(r"(M\d+)-(M\d+)$", value)
            if match is None or match.group(2) != top:
                wrong.append("%s sets %s" % (name, value))
        shown = found[0][1] if len(found) == 1 else "%d_settings" % len(found)
        report(verdict(not wrong), "signal_layer_flow", shown, top, wrong)

    # Signal pins on the floorplan
    if floorplan is None:
        report("FAIL", "signal_pin_layer", "-", "<=" + top, ["no floorplan database"])
    else:
        limit_level = layer_level(floorplan, top)
        highest = None
        above = []
        for bterm in floorplan.getBTerms():
            if bterm.getSigType() in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layer = box.getTechLayer()
                    if highest is None or layer.getRoutingLevel() > highest.getRoutingLevel():
                        highest = layer
                    if layer.getRoutingLevel() > limit_level:
                        above.append("%s on %s" % (bterm.getName(), layer.getName()))
        if highest is None:
            report("FAIL", "signal_pin_layer", "-", "<=" + top, ["no signal pin shapes"])
        else:
            report(verdict(not above), "signal_pin_layer", highest.getName(), "<=" + top, above[:10])

    # Grid and supply pins
    low, high = limits["grid_layers"]
    if grid_block is None:
        report("FAIL", "grid_layers", "-", "%s-%s" % (low, high), [grid_error])
        if limits["supply_pin_layer"]:
            report("FAIL", "supply_pin_layer", "-", limits["supply_pin_layer"], [grid_error])
        return
    used = set()
    for net in grid_block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    used.add(sbox.getTechLayer().getName())
    levels = sorted((layer_level(grid_block, name), name) for name in used)
    if not levels:
        report("FAIL", "grid_layers", "-", "%s-%s" % (low, high), ["no supply wires"])
    else:
        details = ["%s outside the range" % name for number, name in levels
                   if number < layer_level(grid_block, low) or number > layer_level(grid_block, high)]
        if levels[-1][1] != high:
            details.append("the grid does not reach %s" % high)
        report(verdict(not details), "grid_layers", "%s-%s" % (levels[0][1], levels[-1][1]),
               "%s-%s" % (low, high), details)

    supply = limits["supply_pin_layer"]
    if supply:
        layers = collections.Counter()
        for bterm in grid_block.getBTerms():
            if bterm.getSigType() not in ("POWER", "GROUND"):
                continue
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    layers[box.getTechLayer().getName()] += 1
        setting = [name for name, text in scripts.items()
                   if re.search(r"define_pdn_grid\b[^\n]*-pins\s+\{?\s*%s\b" % supply, text)]
        details = ["%d pin shapes on %s" % (count, name) for name, count in sorted(layers.items())]
        if not setting:
            details.append("no flow script gives define_pdn_grid -pins %s" % supply)
        good = bool(layers) and set(layers) == {supply} and bool(setting)
        shown = "+".join(sorted(layers)) or "-"
        report(verdict(good), "supply_pin_layer", shown, supply, details)


# ============================================================================
# Synthesized netlist
# ============================================================================
def parse_netlist(path):
    # Yosys writes one statement per semicolon, and endmodule has none.
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\bendmodule\b", "endmodule;", text)
    modules = {}
    current = None
    unparsed = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head == "module":
            current = statement.split()[1].split("(")[0].lstrip("\\")
            modules[current] = []
        elif head == "endmodule":
            current = None
        elif head in ("input", "output", "inout", "wire", "reg", "assign", "parameter",
                      "localparam", "supply0", "supply1"):
            continue
        elif current is not None:
            match = re.match(r"(\\?\S+)\s+(\\?\S+)\s*\(", statement)
            if match is None:
                unparsed.append(statement[:80])
            else:
                modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
        else:
            unparsed.append(statement[:80])
    return modules, unparsed


def flat_cells(modules, top):
    # Leaf cells with their full instance names, module by module
    leaves = []
    memo = {}

    def expand(module):
        if module in memo:
            return memo[module]
        found = []
        for cell, name in modules[module]:
            if cell in modules:
                found.extend((leaf, name + "." + path) for leaf, path in expand(cell))
            else:
                found.append((cell, name))
        memo[module] = found
        return found

    leaves.extend(expand(top))
    return leaves


def vt_share(names):
    counts = collections.Counter()
    unknown = []
    for name in names:
        suffix = name.rsplit("_", 1)[-1]
        if suffix in VT_SUFFIX:
            counts[VT_SUFFIX[suffix]] += 1
        else:
            unknown.append(name)
    return counts, unknown


def check_slvt(item, names, source_error, extra=()):
    limit = "<=%.0f%%" % SLVT_PCT
    if source_error:
        report("FAIL", item, "-", limit, [source_error])
        return
    counts, unknown = vt_share(names)
    total = sum(counts.values())
    if unknown or total == 0:
        report("FAIL", item, "-", limit,
               ["no Vt on %s" % name for name in sorted(set(unknown))[:10]] or ["no cells"])
        return
    percent = 100.0 * counts["SLVT"] / total
    details = ["%s %d" % (vt, counts[vt]) for vt in ("LVT", "RVT", "SLVT")] + list(extra)
    report(verdict(percent <= SLVT_PCT and not extra), item, "%.1f%%" % percent, limit, details)


def is_synchronizer(name):
    return any(fnmatch.fnmatchcase(clean_name(name), pattern) for pattern in SYNCHRONIZER_FLOPS)


def scan_twin(master_name):
    for pattern, twin in SCAN_TWINS:
        if re.match(pattern, master_name):
            return re.sub(pattern, twin, master_name)
    return None


def check_twins(item, flops, masters):
    # flops: (master name, instance name); masters: every cell the kit LEFs hold
    if masters is None:
        report("FAIL", item, "-", "0", ["no kit cell list, since the floorplan database is missing"])
        return
    if not flops:
        report("FAIL", item, "-", "0", ["no flops found"])
        return
    missing = collections.Counter()
    for master, name in flops:
        if SCAN_FLOP.match(master):
            continue
        twin = scan_twin(master)
        if twin is not None and twin in masters:
            continue
        if is_synchronizer(name):
            continue
        missing[master] += 1
    details = ["%d %s without a scan twin" % (count, master) for master, count in sorted(missing.items())]
    kinds = sorted({master for master, name in flops})
    details.append("flop cells: %s" % " ".join(kinds))
    report(verdict(not missing), item, "%d/%d" % (sum(missing.values()), len(flops)), "0", details)


def check_netlist(args, masters):
    if not os.path.isfile(args.netlist):
        error = "%s is missing" % args.netlist
        report("FAIL", "scan_twin_netlist", "-", "0", [error])
        check_slvt("slvt_netlist", [], error)
        return
    modules, unparsed = parse_netlist(args.netlist)
    if unparsed or args.level not in modules:
        error = ("no module %s" % args.level) if args.level not in modules else \
            "unparsed statement: %s" % unparsed[0]
        report("FAIL", "scan_twin_netlist", "-", "0", [error])
        check_slvt("slvt_netlist", [], error)
        return
    leaves = flat_cells(modules, args.level)
    cells = [(cell, name) for cell, name in leaves if "_ASAP7_75t_" in cell]
    flops = [(cell, name) for cell, name in cells if FLOP.match(cell)]
    check_twins("scan_twin_netlist", flops, masters)

    # The synthesis report counts the same flat netlist.
    extra = []
    if not os.path.isfile(args.cells_report):
        extra.append("%s is missing" % args.cells_report)
    else:
        with open(args.cells_report) as handle:
            match = re.search(r"^Standard cells\s+(\d+)\s*$", handle.read(), re.M)
        if match is None:
            extra.append("no 'Standard cells' line in %s" % args.cells_report)
        elif int(match.group(1)) != len(cells):
            extra.append("%s counts %s cells, the netlist %d" % (args.cells_report, match.group(1),
                                                                 len(cells)))
    check_slvt("slvt_netlist", [cell for cell, name in cells], None, extra)


# ============================================================================
# Scan chains
# ============================================================================
def single_stage(master):
    # Buffers and inverters that a chain may pass through
    name = master.getName()
    return re.match(r"^(BUF|INV|HB)\w*_ASAP7_75t_", name) is not None


def output_iterm(inst):
    outputs = [iterm for iterm in inst.getITerms()
               if iterm.getIoType() == "OUTPUT" and iterm.getSigType() not in ("POWER", "GROUND")]
    return outputs[0] if len(outputs) == 1 else None


def chain_successors(net, depth=12):
    # Scan inputs, partition scan ports and scan-out ports reached from a net
    # through buffers and inverters
    found = []
    frontier = [net]
    seen = set()
    for _ in range(depth):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                pin = iterm.getMTerm().getName()
                if SCAN_FLOP.match(master.getName()) and pin == "SI":
                    found.append(("flop", inst, None))
                elif master.isBlock() and pin.startswith("scan_in"):
                    found.append(("block", inst, pin))
                elif single_stage(master):
                    out = output_iterm(inst)
                    if out is not None:
                        following.append(out.getNet())
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm, None))
        frontier = following
    return found


def clock_root(inst, cache):
    # Walk back from the clock pin through buffers, inverters and clock gates.
    clock = next((iterm for iterm in inst.getITerms() if iterm.getMTerm().getName() == "CLK"), None)
    net = clock.getNet() if clock is not None else None
    trail = []
    for _ in range(64):
        if net is None:
            return "unclocked"
        if net.getId() in cache:
            root = cache[net.getId()]
            break
        trail.append(net.getId())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        driver = next((iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"), None)
        if driver is None:
            root = "undriven"
            break
        source = driver.getInst()
        master = source.getMaster()
        if single_stage(master):
            net = next(iterm.getNet() for iterm in source.getITerms() if iterm.getIoType() == "INPUT"
                       and iterm.getSigType() not in ("POWER", "GROUND"))
        elif master.getName().startswith("ICG"):
            net = next((iterm.getNet() for iterm in source.getITerms()
                        if iterm.getMTerm().getName() == "CLK"), None)
        else:
            root = "%s/%s" % (clean_name(source.getName()), driver.getMTerm().getName())
            break
    else:
        root = "too deep"
    for number in trail:
        cache[number] = root
    return root


def check_scan(block, error):
    if block is None:
        for item, limit in (("scan_chain_length", "<=%d" % CHAIN_FLOPS), ("scan_clock_mixing", "0")):
            report("FAIL", item, "-", limit, [error])
        return
    flops = [inst for inst in block.getInsts() if FLOP.match(inst.getMaster().getName())]
    scan = [inst for inst in flops if SCAN_FLOP.match(inst.getMaster().getName())]
    if not scan:
        reason = "chains are not stitched yet: 0 of %d flops are scan flops" % len(flops)
        report("NOT-YET", "scan_chain_length", "-", "<=%d" % CHAIN_FLOPS, [reason])
        report("NOT-YET", "scan_clock_mixing", "-", "0", [reason])
        return

    ports = sorted((bterm for bterm in block.getBTerms()
                    if bterm.getIoType() == "INPUT" and bterm.getName().startswith("scan_in")),
                   key=lambda bterm: port_key(bterm.getName()))
    chains = []
    problems = []
    on_chain = set()
    cache = {}
    for port in ports:
        members = []
        net = port.getNet()
        while True:
            found = chain_successors(net)
            if len(found) != 1:
                problems.append("%s: %d successors after %d flops" % (port.getName(), len(found),
                                                                      len(members)))
                break
            kind, thing, pin = found[0]
            if kind == "port":
                break
            if kind == "block":
                out = thing.findITerm(pin.replace("scan_in", "scan_out"))
                net = out.getNet() if out is not None else None
                members.append(("block", clean_name(thing.getName())))
                continue
            if thing.getId() in on_chain:
                problems.append("%s: loops at %s" % (port.getName(), clean_name(thing.getName())))
                break
            on_chain.add(thing.getId())
            members.append(("flop", thing))
            out = output_iterm(thing)
            net = out.getNet() if out is not None else None
        chains.append((port.getName(), members))

    if not ports:
        problems.append("no scan_in port")
    masters = {master.getName() for lib in block.getDataBase().getLibs() for master in lib.getMasters()}
    # Flops without a scan twin are counted by scan_twin_placed instead.
    twinless = {inst.getId() for inst in flops if not SCAN_FLOP.match(inst.getMaster().getName())
                and scan_twin(inst.getMaster().getName()) not in masters}
    accounted = on_chain | twinless
    loose = [inst for inst in flops if inst.getId() not in accounted and not is_synchronizer(inst.getName())]
    if loose:
        problems.append("%d flops on no chain, e.g. %s" % (len(loose), clean_name(loose[0].getName())))
    lengths = []
    details = list(problems)
    for name, members in chains:
        count = sum(1 for kind, member in members if kind == "flop")
        through = [member for kind, member in members if kind == "block"]
        lengths.append(count)
        details.append("%s %d flops%s%s" % (name, count, " (over)" if count > CHAIN_FLOPS else "",
                                            ", through " + " ".join(through) if through else ""))
    longest = max(lengths) if lengths else 0
    report(verdict(not problems and longest <= CHAIN_FLOPS), "scan_chain_length", "%d" % longest,
           "<=%d" % CHAIN_FLOPS, details)

    mixed = []
    for name, members in chains:
        roots = collections.Counter(clock_root(member, cache) for kind, member in members if kind == "flop")
        if len(roots) > 1:
            mixed.append("%s mixes %s" % (name, ", ".join("%s x%d" % item for item in sorted(roots.items()))))
    report(verdict(not mixed and not problems), "scan_clock_mixing", "%d" % len(mixed), "0",
           mixed or (["chains not traced whole"] if problems else []))


# ============================================================================
# Main
# ============================================================================
def main():
    args = parse_args()
    level = args.level
    limits = LIMITS[level]
    print("check_targets: %s" % level)

    settings = flow_settings(args.root, level) or {}
    scripts = flow_scripts(args.root, level)
    halo = float(settings["MACRO_HALO"]) if "MACRO_HALO" in settings else None

    check_order([("netlist", args.netlist), ("floorplan", args.floorplan), ("pdn", args.pdn),
                 ("placed", args.placed)])

    floorplan, floorplan_error = load_block(args.floorplan)
    placed, placed_error = load_block(args.placed)
    if placed is not None:
        grid, grid_error = placed, None
    else:
        grid, grid_error = load_block(args.pdn)
    layout = placed or grid or floorplan
    layout_error = None if layout is not None else floorplan_error

    check_utilization(floorplan, floorplan_error, limits)
    check_channels(layout, layout_error, limits)
    check_keepouts(placed, placed_error, halo)
    check_pin_sides(layout, layout_error, level)
    check_orientation(layout, layout_error, level)
    check_layers(floorplan, grid, grid_error, level, limits, scripts, settings)

    masters = None
    if floorplan is not None:
        masters = {master.getName() for lib in floorplan.getDataBase().getLibs()
                   for master in lib.getMasters()}
    check_netlist(args, masters)
    if placed is None:
        report("FAIL", "scan_twin_placed", "-", "0", [placed_error])
        check_slvt("slvt_placed", [], placed_error)
    else:
        cells = logic_cells(placed)
        check_twins("scan_twin_placed",
                    [(inst.getMaster().getName(), inst.getName()) for inst in cells
                     if FLOP.match(inst.getMaster().getName())], masters)
        check_slvt("slvt_placed", [inst.getMaster().getName() for inst in cells], None)
    check_scan(placed, placed_error)

    failed = results.count("FAIL")
    waiting = results.count("NOT-YET")
    print("check_targets: %s %d items, %d failed, %d not yet" % (level, len(results), failed, waiting))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
