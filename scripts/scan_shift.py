# ============================================================================
# scan_shift.py : scan chain trace and shift simulation
# ============================================================================
import argparse
import fnmatch
import glob
import gzip
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ============================================================================
# Chains and limits
# ============================================================================
# Each level's chains by scan port bit, with the clock that every flop of the
# chain must have. At the tile, chain 6h+k runs through engine h's chain k.
LEVELS = {
    "dat_engine": {
        "chains":     {bit: "core_clk" for bit in range(6)},
        "partitions": {},
    },
    "dat_tile": {
        "chains":     dict([(bit, "core_clk") for bit in range(27)] + [(27, "ring_clk"), (28, "core_clk")]),
        "partitions": {"u_engine%d" % head: ("dat_engine", 6 * head, 6) for head in range(4)},
    },
}
CLOCK_PORTS = {"clk": "core_clk", "ring_clk": "ring_clk"}
CHAIN_FLOPS = 1500
SYNC_FLOPS = "*sync.stage*"
SYNC_FIRST = "*sync.stage1*"

# Shift settings
MARGIN_CYCLES = 64
SEED = 20261221

# Kit views
ASAP7 = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LIBERTY_GROUPS = ("AO", "OA", "SIMPLE", "INVBUF", "SEQ")
VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

# Bench files
MACRO_MODELS = ["tb/dat_tile_tb_pkg.sv", "tb/macros/*.sv"]
HARNESS = "tb/scan/scan_shift_tb.cpp"


class Failure(Exception):
    pass


# ============================================================================
# Verilog netlist reader
# ============================================================================
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}.,;:=#])
""", re.VERBOSE)


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise Failure("%s: cannot read %r" % (path, text[position:position + 40]))
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            tokens.append(match.group(kind))
    if position != len(text):
        raise Failure("%s: cannot read %r" % (path, text[position:position + 40]))
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # Vector bits go from msb to lsb, as in a concatenation
        if name not in self.width:
            return [name]
        msb, lsb = self.width[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self, offset=0):
        at = self.index + offset
        return self.tokens[at] if at < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise Failure("%s: expected %s, found %s near token %d"
                          % (self.path, expected or "more text", token, self.index))
        self.index += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise Failure("%s: unexpected %s outside a module" % (self.path, self.peek()))
            module = self.module()
            found[module.name] = module
        return found

    def range_(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.peek()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take("assign")
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise Failure("%s: assign of %d bits from %d in %s"
                                  % (self.path, len(left), len(right), module.name))
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        kind = self.take()
        width = self.range_() if self.peek() == "[" else None
        while True:
            name = self.take()
            if width is not None:
                module.width[name] = width
            if kind != "wire":
                module.direction[name] = kind
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0].isdigit():
            return constant_bits(self.take(), self.path)
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return ["%s[%d]" % (name, msb)]
        return module.bits(name)

    def instance(self, module):
        master = self.take()
        if self.peek() == "#":
            raise Failure("%s: parameters on %s are not read" % (self.path, master))
        name = self.take()
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins.append((pin, bits))
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, pins))


def constant_bits(token, path):
    match = re.match(r"(\d+)\s*'\s*[sS]?([bBoOdDhH])\s*([0-9a-fA-F_]+)$", token)
    if not match:
        raise Failure("%s: constant %s is not a sized binary, octal, decimal or hex value" % (path, token))
    size = int(match.group(1))
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(2).lower()]
    value = int(match.group(3).replace("_", ""), base)
    return ["1'b%d" % ((value >> index) & 1) for index in range(size - 1, -1, -1)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure("netlist %s does not exist" % path)
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokenize(text, path), path).modules().items():
            if name in modules:
                raise Failure("module %s is defined twice" % name)
            modules[name] = module
    return modules


# ----------------------------------------------------------------------------
# Macro model ports
# ----------------------------------------------------------------------------
ANSI_PORT = re.compile(r"\b(input|output)\s+(?:logic|wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)")


def read_macro_ports(paths):
    macros = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S):
            module = Module(match.group(1))
            for port in ANSI_PORT.finditer(match.group(2)):
                name = port.group(5)
                module.ports.append(name)
                module.direction[name] = port.group(1)
                if port.group(2):
                    module.width[name] = (int(port.group(3)), int(port.group(4)))
            macros[module.name] = module
    return macros


# ============================================================================
# Liberty reader
# ============================================================================
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.state = None
        self.gating = False
        self.kind = "logic"
        self.inverts = False
        self.output = None
        self.input = None

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


def liberty_files(cell_names):
    wanted = set()
    for name in cell_names:
        match = re.search(r"_ASAP7_75t_(L|R|SL)$", name)
        if not match:
            raise Failure("cell %s is not an ASAP7 standard cell" % name)
        wanted.add(VT_SUFFIX[match.group(1)])
    files = []
    for vt in sorted(wanted):
        for group in LIBERTY_GROUPS:
            found = sorted(glob.glob(os.path.join(ASAP7, "lib", "NLDM",
                                                  "asap7sc7p5t_%s_%s_TT_nldm_*.lib*" % (group, vt))))
            if not found:
                raise Failure("no %s %s Liberty under %s" % (group, vt, ASAP7))
            files.append(found[0])
    return files


def read_liberty(cell_names):
    cells = {}
    for path in liberty_files(cell_names):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text)]
        for number, match in enumerate(starts):
            name = match.group(1)
            if name not in cell_names:
                continue
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            cells[name] = parse_cell(name, text[match.end():end])
    missing = sorted(set(cell_names) - set(cells))
    if missing:
        raise Failure("no Liberty cell for %s" % " ".join(missing))
    return cells


def parse_cell(name, body):
    cell = Cell(name)
    cell.gating = "clock_gating_integrated_cell" in body
    pins = list(re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body))
    groups = list(re.finditer(r"\n\s*(ff|latch|statetable)\s*\(", body))
    for number, match in enumerate(pins):
        end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
        chunk = body[match.end():end]
        direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
        if direction is None:
            raise Failure("Liberty cell %s pin %s has no direction" % (name, match.group(1)))
        if direction.group(1) == "internal":
            continue
        cell.pins[match.group(1)] = direction.group(1)
        function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", chunk)
        if function and direction.group(1) == "output":
            cell.functions[match.group(1)] = function.group(1)
    for group in groups:
        kind = group.group(1)
        header = re.match(r"\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body[group.end():])
        block = body[group.end():body.index("}", group.end())]
        attributes = dict(re.findall(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", block))
        if kind == "statetable":
            continue
        cell.state = {"kind": kind, "vars": (header.group(1), header.group(2)), **attributes}
    classify(cell)
    return cell


def liberty_python(expression):
    text = expression.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return compile(text if text.strip() else "False", "<liberty>", "eval")


def evaluate(expression, values):
    return bool(eval(liberty_python(expression), {}, dict(values)))


def classify(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if cell.gating:
        cell.kind = "gate"
        cell.input = "CLK"
        cell.output = outputs[0]
        return
    if cell.state is None:
        if len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0], "").replace(" ", "")
            if function in (inputs[0], "!" + inputs[0], "(%s)" % inputs[0], "(!%s)" % inputs[0]):
                cell.kind = "repeater"
                cell.inverts = "!" in function
                cell.input = inputs[0]
                cell.output = outputs[0]
        return
    if cell.state["kind"] != "ff":
        cell.kind = "latch"
        return
    cell.kind = "flop"
    if "SI" not in cell.pins or "SE" not in cell.pins:
        return

    # Shift polarity follows from the Liberty, SE high, for both data values
    state, complement = cell.state["vars"]
    seen = set()
    for data in (False, True):
        for serial in (False, True):
            values = {pin: False for pin in inputs}
            values.update({"SE": True, "SI": serial, "D": data})
            stored = evaluate(cell.state["next_state"], values)
            for pin in outputs:
                out = evaluate(cell.functions[pin], {state: stored, complement: not stored})
                seen.add((pin, serial, out))
    for pin in outputs:
        results = {(serial, out) for name, serial, out in seen if name == pin}
        if results == {(False, False), (True, True)}:
            cell.output, cell.inverts = pin, False
        elif results == {(False, True), (True, False)}:
            cell.output, cell.inverts = pin, True
    if cell.output is None:
        raise Failure("cell %s does not shift SI to an output with SE high" % cell.name)
    cell.kind = "scan"
    cell.input = "SI"


# ============================================================================
# Flat design
# ============================================================================
class Design:
    def __init__(self):
        self.parent = []
        self.names = {}
        self.instances = []
        self.pins = []
        self.ports = {}
        self.boundaries = {}

    def net(self, key):
        number = self.names.get(key)
        if number is None:
            number = len(self.parent)
            self.names[key] = number
            self.parent.append(number)
        return number

    def root(self, number):
        while self.parent[number] != number:
            self.parent[number] = self.parent[self.parent[number]]
            number = self.parent[number]
        return number

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top, cells, macros):
    design = Design()
    if top not in modules:
        raise Failure("no module %s in the netlists" % top)
    module = modules[top]
    for port in module.ports:
        for bit in module.bits(port):
            design.ports[bit] = (module.direction.get(port), design.net(bit))
    expand(design, modules, cells, macros, module, "", {})

    # Nets by root, with drivers and loads
    design.driver = {}
    design.loads = {}
    for bit, (direction, number) in design.ports.items():
        root = design.root(number)
        if direction == "input":
            design.driver.setdefault(root, []).append(("port", bit))
        elif direction == "output":
            design.loads.setdefault(root, []).append(("port", bit))
    for index, pin, direction, number in design.pins:
        root = design.root(number)
        if direction == "output":
            design.driver.setdefault(root, []).append((index, pin))
        else:
            design.loads.setdefault(root, []).append((index, pin))
    design.pin_net = {(index, pin): design.root(number) for index, pin, direction, number in design.pins}
    boundaries = {}
    for number, labels in design.boundaries.items():
        boundaries.setdefault(design.root(number), []).extend(labels)
    design.boundaries = boundaries
    return design


def expand(design, modules, cells, macros, module, prefix, outer):
    def local(bit):
        if bit.startswith("1'b"):
            return design.net(bit)
        if bit in outer:
            return outer[bit]
        return design.net(prefix + bit)

    for left, right in module.assigns:
        design.join(local(left), local(right))

    for master, name, pins in module.instances:
        path = prefix + name.lstrip("\\")
        if master in modules:
            child = modules[master]
            mapping = {}
            for pin, bits in pins:
                if pin not in child.direction:
                    raise Failure("%s has no port %s" % (master, pin))
                inner = child.bits(pin)
                if len(inner) != len(bits):
                    raise Failure("%s.%s connects %d bits to %d" % (path, pin, len(bits), len(inner)))
                for inner_bit, outer_bit in zip(inner, bits):
                    mapping[inner_bit] = local(outer_bit)
                    design.boundaries.setdefault(mapping[inner_bit], []).append("%s.%s" % (path, inner_bit))
            expand(design, modules, cells, macros, child, path + "/", mapping)
            continue
        index = len(design.instances)
        design.instances.append((path, master))
        if master in cells:
            directions = cells[master].pins
        elif master in macros:
            directions = macros[master].direction
        elif not pins:
            continue
        else:
            raise Failure("no model for %s (instance %s)" % (master, path))
        for pin, bits in pins:
            if not bits:
                continue
            if pin not in directions:
                raise Failure("%s has no pin %s (instance %s)" % (master, pin, path))
            if master in macros:
                width = macros[master].bits(pin)
                if len(width) != len(bits):
                    raise Failure("%s.%s connects %d bits to %d" % (path, pin, len(bits), len(width)))
                for inner_bit, outer_bit in zip(width, bits):
                    design.pins.append((index, inner_bit, directions[pin], local(outer_bit)))
            else:
                if len(bits) != 1:
                    raise Failure("%s.%s connects %d bits to a scalar pin" % (path, pin, len(bits)))
                design.pins.append((index, pin, directions[pin], local(bits[0])))


# ============================================================================
# Chain trace
# ============================================================================
def cell_of(design, cells, index):
    return cells.get(design.instances[index][1])


def onward(design, cells, net, inversions, found, visited, boundaries):
    # Scan inputs and scan-out ports reached from a net through repeaters
    if net in visited:
        return
    visited.add(net)
    if net in design.boundaries:
        boundaries = boundaries + sorted(design.boundaries[net])
    for index, pin in design.loads.get(net, []):
        if index == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, inversions, boundaries))
            continue
        cell = cell_of(design, cells, index)
        if cell is None:
            continue
        if cell.kind == "scan" and pin == "SI":
            found.append(("flop", index, inversions, boundaries))
        elif cell.kind == "repeater" and pin == cell.input:
            following = design.pin_net.get((index, cell.output))
            if following is not None:
                onward(design, cells, following, inversions + cell.inverts, found, visited, boundaries)


def clock_of(design, cells, net, memo):
    # Back through repeaters and clock gates to a clock port
    if net in memo:
        return memo[net]
    memo[net] = "loop"
    drivers = design.driver.get(net, [])
    if len(drivers) != 1:
        result = "%d drivers" % len(drivers)
    elif drivers[0][0] == "port":
        result = CLOCK_PORTS.get(drivers[0][1], "port " + drivers[0][1])
    else:
        index, pin = drivers[0]
        cell = cell_of(design, cells, index)
        if cell is not None and cell.kind in ("repeater", "gate") and pin == cell.output:
            upstream = design.pin_net.get((index, cell.input))
            result = "unconnected" if upstream is None else clock_of(design, cells, upstream, memo)
            if cell.kind == "repeater" and cell.inverts:
                result = result[1:] if result.startswith("~") else "~" + result
        else:
            result = "logic at %s" % design.instances[index][0]
    memo[net] = result
    return result


def trace_chain(design, cells, bit, clock, partition, clock_memo):
    chain = {"bit": bit, "flops": [], "inversions": 0, "problems": [], "boundaries": []}
    port = "scan_in[%d]" % bit
    if port not in design.ports:
        chain["problems"].append("no port %s" % port)
        return chain
    net = design.root(design.ports[port][1])
    seen = set()
    while True:
        found = []
        onward(design, cells, net, 0, found, set(), [])
        if not found:
            where = "scan_in" if not chain["flops"] else design.instances[chain["flops"][-1]][0]
            chain["problems"].append("broken after %s" % where)
            break
        if len(found) > 1:
            ends = [design.instances[item][0] if kind == "flop" else item for kind, item, _, _ in found[:3]]
            chain["problems"].append("branches to %s" % ", ".join(ends))
            break
        kind, item, count, passed = found[0]
        chain["boundaries"] += passed
        chain["inversions"] += count
        if kind == "port":
            if item != "scan_out[%d]" % bit:
                chain["problems"].append("ends at %s" % item)
            break
        if item in seen:
            chain["problems"].append("loops at %s" % design.instances[item][0])
            break
        seen.add(item)
        chain["flops"].append(item)
        if len(chain["flops"]) > CHAIN_FLOPS:
            chain["problems"].append("more than %d flops" % CHAIN_FLOPS)
            break
        cell = cell_of(design, cells, item)
        chain["inversions"] += cell.inverts
        net = design.pin_net.get((item, cell.output))
        if net is None:
            chain["problems"].append("%s has no %s" % (design.instances[item][0], cell.output))
            break
    chain["inverted"] = chain["inversions"] % 2 == 1
    if not chain["flops"] and not chain["problems"]:
        chain["problems"].append("holds no flops")

    # Clocks of the chain's flops
    clocks = {}
    for item in chain["flops"]:
        net = design.pin_net.get((item, "CLK"))
        found = "unconnected" if net is None else clock_of(design, cells, net, clock_memo)
        clocks.setdefault(found, []).append(item)
    chain["clocks"] = sorted(clocks)
    for found, members in sorted(clocks.items()):
        if found != clock:
            chain["problems"].append("%d flops on %s, e.g. %s" % (len(members), found, design.instances[members[0]][0]))

    # Synchronizer stages stay off the chains
    names = [design.instances[item][0] for item in chain["flops"]]
    if names and fnmatch.fnmatchcase(names[-1], SYNC_FIRST):
        chain["problems"].append("last flop %s is a synchronizer's first stage" % names[-1])
    stages = [name for name in names if fnmatch.fnmatchcase(name, SYNC_FLOPS)]
    if stages:
        chain["problems"].append("%d synchronizer stages on the chain, e.g. %s" % (len(stages), stages[0]))

    # Partition ports on the way
    if partition is not None:
        instance, local = partition
        expected = ["%s.scan_in[%d]" % (instance, local), "%s.scan_out[%d]" % (instance, local)]
        if chain["boundaries"] != expected:
            chain["problems"].append("passes %s, not %s" % (" ".join(chain["boundaries"]) or "no partition port",
                                                            " ".join(expected)))
        outside = [name for name in names if not name.startswith(instance + "/")]
        if outside:
            chain["problems"].append("%d flops outside %s, e.g. %s" % (len(outside), instance, outside[0]))
    elif chain["boundaries"]:
        chain["problems"].append("passes partition ports %s" % " ".join(chain["boundaries"]))
    return chain


def trace(design, cells, level):
    setup = LEVELS[level]
    partition_of = {}
    for instance, (_, first, count) in setup["partitions"].items():
        for local in range(count):
            partition_of[first + local] = (instance, local)
    memo = {}
    chains = [trace_chain(design, cells, bit, clock, partition_of.get(bit), memo)
              for bit, clock in sorted(setup["chains"].items())]

    # Every scan flop must sit on exactly one chain
    scan = [index for index, (_, master) in enumerate(design.instances)
            if master in cells and cells[master].kind == "scan"]
    on_chain = [item for chain in chains for item in chain["flops"]]
    repeated = len(on_chain) - len(set(on_chain))
    loose = sorted(set(scan) - set(on_chain))
    return chains, scan, loose, repeated


# ============================================================================
# Scan inputs unselected with scan_en low
# ============================================================================
# The SDC of the tile cuts the scan inputs' setup in the func and bist modes,
# where scan_en is held at 0. That is true if a scan input reaches nothing
# but SI pins of scan flops (through repeaters, at either level) and scan
# outputs, every scan flop's SE pin is driven from scan_en through
# non-inverting repeaters, and each scan flop's next state with SE low does
# not depend on SI (read from its Liberty function). Each miss is a problem.
def source_of(design, cells, net, inversions=0, depth=0):
    # Back through repeaters to a port: (port, inversions) or (None, text)
    drivers = design.driver.get(net, [])
    if len(drivers) != 1:
        return None, "%d drivers" % len(drivers)
    if drivers[0][0] == "port":
        return drivers[0][1], inversions
    index, pin = drivers[0]
    cell = cell_of(design, cells, index)
    if cell is None or cell.kind != "repeater" or pin != cell.output or depth > 200:
        return None, "logic at %s" % design.instances[index][0]
    upstream = design.pin_net.get((index, cell.input))
    if upstream is None:
        return None, "unconnected %s" % design.instances[index][0]
    return source_of(design, cells, upstream, inversions + cell.inverts, depth + 1)


def unselected_inputs(design, cells):
    problems = []
    ports = sorted(bit for bit, (direction, _) in design.ports.items()
                   if direction == "input" and bit.startswith("scan_in["))
    if not ports:
        return ["no scan_in port"], 0
    reached = 0
    for port in ports:
        stack = [design.root(design.ports[port][1])]
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for index, pin in design.loads.get(net, []):
                if index == "port":
                    if not pin.startswith("scan_out["):
                        problems.append("%s reaches port %s" % (port, pin))
                    continue
                cell = cell_of(design, cells, index)
                if cell is not None and cell.kind == "scan" and pin == "SI":
                    reached += 1
                elif cell is not None and cell.kind == "repeater" and pin == cell.input:
                    following = design.pin_net.get((index, cell.output))
                    if following is not None:
                        stack.append(following)
                else:
                    problems.append("%s reaches %s/%s" % (port, design.instances[index][0], pin))

    # Every scan flop's enable, and its function with the enable low
    masters = {}
    for index, (path, master) in enumerate(design.instances):
        cell = cells.get(master)
        if cell is None or cell.kind != "scan":
            continue
        masters[master] = cell
        net = design.pin_net.get((index, "SE"))
        if net is None:
            problems.append("SE of %s is unconnected" % path)
            continue
        found, how = source_of(design, cells, net)
        if found is None:
            problems.append("SE of %s comes from %s" % (path, how))
        elif found != "scan_en":
            problems.append("SE of %s comes from port %s" % (path, found))
        elif how % 2 == 1:
            problems.append("SE of %s is scan_en inverted" % path)
    for master, cell in sorted(masters.items()):
        others = [pin for pin in cell.inputs() if pin not in ("SE", "SI")]
        for number in range(2 ** len(others)):
            values = {pin: bool(number >> bit & 1) for bit, pin in enumerate(others)}
            values["SE"] = False
            states = set()
            for serial in (False, True):
                values["SI"] = serial
                states.add(evaluate(cell.state["next_state"], values))
            if len(states) != 1:
                problems.append("%s takes SI with SE low" % master)
                break
    return problems, reached


# ============================================================================
# Shift simulation
# ============================================================================
def cell_model(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    ports = ", ".join(outputs + inputs)
    lines = ["module %s (%s);" % (cell.name, ports)]
    lines += ["  input %s;" % pin for pin in inputs]
    lines += ["  output %s;" % pin for pin in outputs]

    def verilog(expression):
        text = expression.strip()
        if text in ("0", "1"):
            return "1'b" + text
        return text.replace("!", "~").replace("*", "&").replace("+", "|")

    if cell.gating:
        enable = [pin for pin in inputs if pin != "CLK"]
        lines += ["  reg open;",
                  "  always_latch if (!CLK) open = %s;" % " | ".join(enable),
                  "  assign %s = CLK & open;" % outputs[0]]
    elif cell.state is not None and cell.state["kind"] == "ff":
        state, complement = cell.state["vars"]
        clock = verilog(cell.state["clocked_on"])
        events = ["posedge clock_edge"]
        lines += ["  reg %s;" % state,
                  "  wire %s = ~%s;" % (complement, state),
                  "  wire clock_edge = %s;" % clock]
        body = "%s <= %s;" % (state, verilog(cell.state["next_state"]))
        clear = cell.state.get("clear")
        preset = cell.state.get("preset")
        if clear or preset:
            lines += ["  wire clear_level = %s;" % (verilog(clear) if clear else "1'b0"),
                      "  wire preset_level = %s;" % (verilog(preset) if preset else "1'b0")]
            events += ["posedge clear_level", "posedge preset_level"]
            both = {"L": "1'b0", "H": "1'b1"}.get(cell.state.get("clear_preset_var1", "L"), "1'b0")
            body = ("if (clear_level && preset_level) %s <= %s; else if (clear_level) %s <= 1'b0; "
                    "else if (preset_level) %s <= 1'b1; else %s" % (state, both, state, state, body))
        lines += ["  always @(%s) %s" % (" or ".join(events), body)]
        for pin in outputs:
            lines.append("  assign %s = %s;" % (pin, verilog(cell.functions[pin])))
    elif cell.state is not None:
        raise Failure("no simulation model for latch cell %s" % cell.name)
    else:
        for pin in outputs:
            if pin not in cell.functions:
                raise Failure("Liberty cell %s pin %s has no function" % (cell.name, pin))
            lines.append("  assign %s = %s;" % (pin, verilog(cell.functions[pin])))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def stimulus(chains, cycles, rng):
    # Random bits first, then 0011 repeated, on every chain at once
    half = cycles // 2
    words = []
    streams = {chain["bit"]: [] for chain in chains}
    for cycle in range(cycles):
        word = 0
        for chain in chains:
            if cycle < half:
                value = rng.getrandbits(1)
            else:
                value = ((cycle - half) >> 1) & 1
            streams[chain["bit"]].append(value)
            word |= value << chain["bit"]
        words.append(word)
    return words, streams


def simulate(args, level, netlists, chains, cells_used, ring_clock, work, timing):
    verilator = shutil.which("verilator")
    if verilator is None:
        raise Failure("verilator is not on PATH")
    harness = os.path.join(ROOT, HARNESS)
    models = []
    for pattern in MACRO_MODELS:
        found = sorted(glob.glob(os.path.join(ROOT, pattern)))
        if not found:
            raise Failure("no macro model matches %s" % pattern)
        models += found
    if not os.path.isfile(harness):
        raise Failure("%s does not exist" % harness)

    # Cell models from the kit's Liberty
    with open(os.path.join(work, "cells.v"), "w") as handle:
        for cell in sorted(cells_used.values(), key=lambda cell: cell.name):
            handle.write(cell_model(cell))
        for name in sorted(args.empty_cells):
            handle.write("module %s ();\nendmodule\n" % name)

    # Verilator build. Each partition is verilated once as a hierarchical
    # block, because a flat tile of four engines takes too long to compile.
    blocks = sorted(set(master for master, _, _ in LEVELS[level]["partitions"].values()))
    config = os.path.join(work, "blocks.vlt")
    with open(config, "w") as handle:
        handle.write("`verilator_config\n")
        for block in blocks:
            handle.write('hier_block -module "%s"\n' % block)
    start = time.time()
    objects = os.path.join(work, "obj")
    if os.path.isdir(objects):
        shutil.rmtree(objects)
    defines = ["-DSCAN_RING_CLK"] if ring_clock else []
    command = [verilator, "--cc", "--exe", "--top-module", level, "--prefix", "Vscan", "--Mdir", objects,
               "-o", "scan_sim", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
               "-CFLAGS", " ".join(["-O0"] + defines), config, os.path.join(work, "cells.v")]
    command += (["--hierarchical"] if blocks else []) + models + netlists + [harness]

    # The model runs a few thousand cycles once, so -O0 saves more in the
    # compiler than it costs in the run.
    optimize = ["OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    steps = [command]
    if blocks:
        # Verilator's rule for a block names two outputs, which parallel make
        # runs twice at once, so the blocks are verilated one at a time first.
        for block in blocks:
            steps.append(["make", "-j1", "-C", objects, "-f", "Vscan_hier.mk", "V%s/V%s.mk" % (block, block)])
        steps.append(["make", "-j%d" % args.threads, "-C", objects, "-f", "Vscan_hier.mk", "hier_build"] + optimize)
    else:
        steps.append(["make", "-j%d" % args.threads, "-C", objects, "-f", "Vscan.mk"] + optimize)
    if shutil.which("make") is None:
        raise Failure("make is not on PATH")
    with open(os.path.join(work, "verilator.cmd"), "w") as handle:
        handle.write("".join(" ".join(step) + "\n" for step in steps))
    with open(os.path.join(work, "verilator.log"), "w") as log:
        for step in steps:
            log.write("$ %s\n" % " ".join(step))
            log.flush()
            result = subprocess.run(step, stdout=log, stderr=subprocess.STDOUT, cwd=work,
                                    env=dict(os.environ, MAKEFLAGS=""))
            if result.returncode != 0:
                raise Failure("%s failed (exit %d), see %s"
                              % (os.path.basename(step[0]), result.returncode, os.path.join(work, "verilator.log")))
    timing["build"] = time.time() - start

    # Shift run
    longest = max([len(chain["flops"]) for chain in chains] + [0])
    cycles = 2 * (longest + MARGIN_CYCLES)
    words, streams = stimulus(chains, cycles, random.Random(args.seed))
    stimulus_path = os.path.join(work, "scan_in.hex")
    response_path = os.path.join(work, "scan_out.hex")
    with open(stimulus_path, "w") as handle:
        handle.write("".join("%x\n" % word for word in words))
    if os.path.exists(response_path):
        os.unlink(response_path)
    start = time.time()
    with open(os.path.join(work, "sim.log"), "w") as log:
        result = subprocess.run([os.path.join(objects, "scan_sim"), stimulus_path, response_path, str(args.seed)],
                                stdout=log, stderr=subprocess.STDOUT, cwd=work, timeout=args.timeout)
    timing["shift"] = time.time() - start
    if result.returncode != 0:
        raise Failure("simulation failed (exit %d), see %s" % (result.returncode, os.path.join(work, "sim.log")))
    with open(response_path) as handle:
        lines = handle.read().split()
    if len(lines) != cycles:
        raise Failure("simulation gave %d cycles of %d" % (len(lines), cycles))
    try:
        outputs = [int(line, 16) for line in lines]
    except ValueError:
        raise Failure("unreadable line in %s" % response_path)

    # Compare each chain with its own input, L cycles later
    for chain in chains:
        length = len(chain["flops"])
        polarity = 1 if chain["inverted"] else 0
        sent = streams[chain["bit"]]
        got = [(word >> chain["bit"]) & 1 for word in outputs]
        misses = sum(1 for cycle in range(length, cycles) if got[cycle] != sent[cycle - length] ^ polarity)
        chain["cycles"] = cycles - length
        chain["misses"] = misses
        if misses:
            chain["seen"] = find_latency(sent, got, cycles)
    return cycles


def find_latency(sent, got, cycles):
    for latency in range(0, cycles // 2):
        for polarity in (0, 1):
            if all(got[cycle] == sent[cycle - latency] ^ polarity for cycle in range(latency, cycles)):
                return "returns after %d cycles%s" % (latency, " inverted" if polarity else "")
    return "pattern never returns"


# ============================================================================
# Main
# ============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--work", required=True, help="build folder for models, simulator and logs")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for the shift run")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # Trace and simulation read the same copy, since the flow may rewrite a netlist meanwhile
    netlists = []
    for path in args.netlists:
        if not os.path.isfile(path):
            print("scan_shift: FAIL netlist %s does not exist" % path)
            return 1
        copy = os.path.join(work, "netlist_%d_%s" % (len(netlists), os.path.basename(path)))
        shutil.copyfile(path, copy)
        netlists.append(copy)
    timing = {}
    failed = []

    try:
        # Netlists, macros and cells
        start = time.time()
        modules = read_netlists(netlists)
        for instance, (master, _, _) in LEVELS[args.level]["partitions"].items():
            if master not in modules:
                raise Failure("no netlist defines %s for %s" % (master, instance))
        models = []
        for pattern in MACRO_MODELS:
            models += sorted(glob.glob(os.path.join(ROOT, pattern)))
        macros = read_macro_ports(models)
        masters = set()
        empty = set()
        for module in modules.values():
            for master, name, pins in module.instances:
                if master in modules or master in macros:
                    continue
                if pins:
                    masters.add(master)
                else:
                    empty.add(master)
        empty -= masters
        args.empty_cells = empty
        cells = read_liberty(masters)
        design = flatten(modules, args.level, cells, macros)
        timing["read"] = time.time() - start

        # Structure
        start = time.time()
        chains, scan, loose, repeated = trace(design, cells, args.level)
        timing["trace"] = time.time() - start
        print("scan_shift: %s, %d instances, %d scan flops, %d chains"
              % (args.level, len(design.instances), len(scan), len(chains)))
        if loose:
            failed.append("%d scan flops on no chain, e.g. %s" % (len(loose), design.instances[loose[0]][0]))
        if repeated:
            failed.append("%d flops on more than one chain" % repeated)
        problems, reached = unselected_inputs(design, cells)
        for problem in problems[:10]:
            print("scan_shift: scan inputs: %s" % problem)
        if problems:
            failed.append("%d scan-input problems: scan_in is not unselected with scan_en low" % len(problems))
        else:
            print("scan_shift: scan inputs reach %d SI pins and scan outputs only, every SE from scan_en:"
                  " unselected with scan_en low" % reached)

        # Simulation of every traced chain together
        traced = [chain for chain in chains if not chain["problems"]]
        cycles = None
        if traced:
            cycles = simulate(args, args.level, netlists, traced, cells, "ring_clk" in design.ports, work, timing)
    except (Failure, subprocess.TimeoutExpired, OSError, SyntaxError) as error:
        print("scan_shift: FAIL %s" % error)
        return 1

    # Chain table
    print("%-6s %-13s %-17s %6s %10s %-9s %s" % ("chain", "port", "clock", "flops", "inversions", "polarity", "result"))
    for chain in chains:
        problems = list(chain["problems"])
        if chain.get("misses"):
            problems.append("%d of %d shifted bits wrong, %s" % (chain["misses"], chain["cycles"], chain["seen"]))
        if "misses" not in chain and not problems:
            problems.append("not simulated")
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        if problems:
            failed.append("chain %d" % chain["bit"])
        print("%-6d %-13s %-17s %6d %10d %-9s %s"
              % (chain["bit"], "scan_out[%d]" % chain["bit"], ",".join(chain["clocks"]) or "-",
                 len(chain["flops"]), chain["inversions"], "inverted" if chain["inverted"] else "true", result))

    # Summary
    flops = sum(len(chain["flops"]) for chain in chains)
    print("scan_shift: %d flops on %d chains, longest %d, %s cycles shifted"
          % (flops, len(chains), max(len(chain["flops"]) for chain in chains), cycles if cycles else "no"))
    print("scan_shift: read %.1f s, trace %.1f s, build %.1f s, shift %.1f s"
          % tuple(timing.get(step, 0.0) for step in ("read", "trace", "build", "shift")))
    if failed:
        print("scan_shift: FAIL %s" % "; ".join(failed))
        return 1
    print("scan_shift: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
