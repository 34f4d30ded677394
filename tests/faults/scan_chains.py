# ============================================================================
# scan_chains.py : over-long or clock-mixing scan chain in a database copy
# ============================================================================
# With --first N one chain is made N flops long, and with --mix N flop N of
# the first chain is moved to a second clock. A database that the flow has
# stitched keeps its chains and the faults are planted on them. A database
# without scan flops gets chains of its own first.
import collections
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_common as fault

import odb

args = fault.arguments(("--first", int), ("--mix", int))
db, block = fault.load(args.db)

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
SINGLE_STAGE = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")


def bit(bterm):
    return int(re.search(r"\[(\d+)\]$", bterm.getName()).group(1))


def signal_input(inst):
    return next(iterm for iterm in inst.getITerms()
                if iterm.getIoType() == "INPUT" and iterm.getSigType() not in ("POWER", "GROUND"))


def signal_output(inst):
    return next((iterm for iterm in inst.getITerms()
                 if iterm.getIoType() == "OUTPUT" and iterm.getSigType() not in ("POWER", "GROUND")), None)


def clock_root(inst):
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return "none"
        inputs = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if inputs:
            return inputs[0]
        driver = next((iterm for iterm in net.getITerms() if iterm.getIoType() == "OUTPUT"), None)
        if driver is None:
            return "none"
        source = driver.getInst()
        name = source.getMaster().getName()
        if name.startswith("ICG"):
            net = source.findITerm("CLK").getNet()
        elif SINGLE_STAGE.match(name):
            net = signal_input(source).getNet()
        else:
            return source.getName()
    return "none"


# ============================================================================
# Chains stitched by the flow
# ============================================================================
# Each step of a chain is held as the pin where the path leaves the previous
# net (a buffer input, a scan input or the scan_out port) and that net, so a
# pin can be moved to another net and take its buffers along.
def next_step(net):
    found = []
    frontier = [(net, None)]
    seen = set()
    for _ in range(12):
        following = []
        for current, first in frontier:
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
                    found.append(("flop", inst, first or iterm))
                elif master.isBlock() and pin.startswith("scan_in"):
                    found.append(("block", inst, first or iterm))
                elif SINGLE_STAGE.match(master.getName()) and signal_output(inst) is not None:
                    following.append((signal_output(inst).getNet(), first or iterm))
            for bterm in current.getBTerms():
                if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
                    found.append(("port", bterm, first or bterm))
        frontier = following
    return found


def trace(port):
    # Flops of the chain and one (pin, net) step before each flop and the port
    flops, steps = [], []
    net = port.getNet()
    while True:
        found = next_step(net)
        if len(found) != 1:
            sys.exit("fault: %s has %d successors after %d flops" % (port.getName(), len(found), len(flops)))
        kind, thing, pin = found[0]
        steps.append((pin, net))
        if kind == "port":
            return flops, steps
        if kind == "block":
            return None, None
        flops.append(thing)
        net = thing.findITerm("QN").getNet()


def move(pin, net):
    pin.disconnect()
    pin.connect(net)


def collect(ports):
    chains = []
    for port in ports:
        flops, steps = trace(port)
        if flops:
            chains.append((port.getName(), flops, steps, {clock_root(inst) for inst in flops}))
    if not chains:
        sys.exit("fault: no chain of flops on a scan_in port")
    return chains


def plant(ports):
    chains = collect(ports)
    notes = []

    # Long chain
    # A chain takes the head of the next chain on the same clock. The tail of
    # that chain stays on its own ports, so that every port still carries a
    # chain and only the length is wrong.
    if args.first > 0:
        pair = next(((first, second) for first, second in zip(chains, chains[1:])
                     if len(first[3]) == 1 and first[3] == second[3]
                     and len(first[1]) < args.first < len(first[1]) + len(second[1])), None)
        if pair is None:
            sys.exit("fault: no two chains on one clock add up to more than %d flops" % args.first)
        (name, flops, steps, _), (other, other_flops, other_steps, _) = pair
        taken = args.first - len(flops)
        tail_pin, tail_net = steps[-1]
        head_pin, head_net = other_steps[0]
        cut_pin, cut_net = other_steps[taken]
        move(head_pin, tail_net)
        move(tail_pin, cut_net)
        move(cut_pin, head_net)

        chains = collect(ports)
        lengths = {chain: len(members) for chain, members, _, _ in chains}
        expected = (args.first, len(flops) + len(other_flops) - args.first)
        if (lengths.get(name), lengths.get(other)) != expected:
            sys.exit("fault: %s and %s measure %s and %s flops after the join, not %d and %d"
                     % (name, other, lengths.get(name), lengths.get(other), *expected))
        notes.append("%s takes %d flops of %s and holds %d, %d left on %s"
                     % (name, taken, other, lengths[name], lengths[other], other))

    # Mixed clock
    # A flop clocked from another root is preferred. The engine has only
    # core_clk, and its clock gates all hang on it, so the fallback is the
    # output of the next chain's first flop, which is a clock of its own.
    if args.mix >= 0:
        name, flops, _, roots = chains[0]
        if args.mix >= len(flops):
            sys.exit("fault: %s has %d flops, none at %d" % (name, len(flops), args.mix))
        other = next((inst for _, members, _, own in chains[1:] if own - roots
                      for inst in members if clock_root(inst) not in roots), None)
        if other is not None:
            source = other.findITerm("CLK").getNet()
            root = clock_root(other)
        else:
            if len(chains) < 2:
                sys.exit("fault: one chain only, no second clock to move a flop to")
            source = chains[1][1][0].findITerm("QN").getNet()
            root = "%s/QN" % chains[1][1][0].getName()
        move(flops[args.mix].findITerm("CLK"), source)
        notes.append("flop %d of %s (%s) moved from %s to %s"
                     % (args.mix, name, flops[args.mix].getName(), " ".join(sorted(roots)), root))

    return "%d chains, %s" % (len(chains), "; ".join(notes) or "nothing planted")


# ============================================================================
# Chains stitched here
# ============================================================================
# Used on a database from before the scan stage. Each DFFHQN flop becomes its
# SDFH twin, flops are grouped by clock, and each group is shared evenly over
# its chains in name order, on the scan ports that drive nothing yet.
def stitch():
    scan_enable = block.findBTerm("scan_en")
    if scan_enable is None or scan_enable.getNet() is None:
        sys.exit("fault: no scan_en port")

    ports = []
    for bterm in sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")),
                        key=bit):
        net = bterm.getNet()
        if net is None or len(list(net.getITerms())) == 0:
            ports.append((bterm, block.findBTerm("scan_out[%d]" % bit(bterm))))
    if not ports or any(port_out is None for _, port_out in ports):
        sys.exit("fault: no free scan port pairs")

    groups = collections.defaultdict(list)
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not re.match(r"DFFHQNx\d_", inst.getMaster().getName()):
            continue
        if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), "*.stage[12]$*"):
            continue
        groups[clock_root(inst)].append(inst)
    order = sorted(groups, key=lambda root: -len(groups[root]))

    # Chain plan
    chains = []
    if args.first > 0:
        chains.append(groups[order[0]][:args.first])
        groups[order[0]] = groups[order[0]][args.first:]
    spare = len(ports) - len(chains)
    if spare < len(order):
        sys.exit("fault: %d clocks need more than %d free scan ports" % (len(order), spare))
    shares = {root: 1 for root in order}
    for _ in range(spare - len(order)):
        busiest = max(order, key=lambda root: len(groups[root]) / shares[root])
        shares[busiest] += 1
    for root in order:
        members = groups[root]
        for index in range(shares[root]):
            chains.append(members[len(members) * index // shares[root]:
                                  len(members) * (index + 1) // shares[root]])

    # The twins are left unplaced, because they are wider than the flops that
    # they replace and would reach into macro halos. Only connectivity matters.
    def to_scan(inst):
        twin = db.findMaster(re.sub(r"^DFFHQN", "SDFH", inst.getMaster().getName()))
        nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in inst.getITerms()}
        name = inst.getName()
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, twin, name)
        for pin in ("CLK", "D", "QN"):
            if nets.get(pin) is not None:
                scan.findITerm(pin).connect(nets[pin])
        scan.findITerm("SE").connect(scan_enable.getNet())
        return scan

    # Stitching
    names = [[inst.getName() for inst in chain] for chain in chains]
    for index, chain in enumerate(chains):
        port_in, port_out = ports[index]
        previous = port_in.getNet()
        if previous is None:
            previous = odb.dbNet_create(block, "scan_chain_in_%d" % index)
            port_in.connect(previous)
        for inst in chain:
            scan = to_scan(inst)
            scan.findITerm("SI").connect(previous)
            previous = scan.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, "scan_chain_%s" % scan.getName())
                scan.findITerm("QN").connect(previous)
        port_out.disconnect()
        port_out.connect(previous)

    # Mixed clock
    # The moved flop is clocked from the output of the second chain's first
    # flop, a clock of its own.
    if args.mix >= 0:
        source = block.findInst(names[1][0]).findITerm("QN").getNet()
        flop = block.findInst(names[0][args.mix])
        flop.findITerm("CLK").disconnect()
        flop.findITerm("CLK").connect(source)

    return ("%d flops in %d chains on %d clocks, longest %d%s"
            % (sum(map(len, chains)), len(chains), len(order), max(map(len, chains)),
               ", one flop on a second clock" if args.mix >= 0 else ""))


# ============================================================================
# Main
# ============================================================================
if any(SCAN_FLOP.match(inst.getMaster().getName()) for inst in block.getInsts()):
    scan_ports = sorted((bterm for bterm in block.getBTerms()
                         if bterm.getIoType() == "INPUT" and bterm.getName().startswith("scan_in[")), key=bit)
    message = plant(scan_ports)
else:
    message = stitch()
fault.save(db, args.db)
fault.done(message)
