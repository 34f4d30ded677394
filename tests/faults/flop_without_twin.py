# ============================================================================
# flop_without_twin.py : one chain flop swapped for a cell with no scan twin
# ============================================================================
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(HERE)), "scripts"))
import fault_common as fault
from check_targets import scan_twin

import odb

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
SINGLE_STAGE = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_")

args = fault.arguments(("--master", str))
db, block = fault.load(args.db)
master = db.findMaster(args.master)
if master is None:
    sys.exit("fault: no master %s" % args.master)
kit = {cell.getName() for lib in db.getLibs() for cell in lib.getMasters()}
if scan_twin(args.master) in kit:
    sys.exit("fault: %s has the scan twin %s" % (args.master, scan_twin(args.master)))


def successors(net):
    # Scan inputs and scan-out ports reached from a net through buffers
    found = []
    frontier = [net]
    seen = set()
    for _ in range(12):
        following = []
        for current in frontier:
            if current is None or current.getId() in seen:
                continue
            seen.add(current.getId())
            for iterm in current.getITerms():
                if iterm.getIoType() != "INPUT":
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                if SCAN_FLOP.match(name) and iterm.getMTerm().getName() == "SI":
                    found.append((inst, iterm))
                elif SINGLE_STAGE.match(name):
                    following.extend(out.getNet() for out in inst.getITerms()
                                     if out.getIoType() == "OUTPUT")
            found.extend((None, bterm) for bterm in current.getBTerms()
                         if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"))
        frontier = following
    return found


# ============================================================================
# Chain flops
# ============================================================================
# A candidate drives the next scan input straight from its QN net, so that
# moving that one pin bypasses it without touching any buffer.
candidates = []
for port in sorted(block.getBTerms(), key=lambda bterm: bterm.getName()):
    if port.getIoType() != "INPUT" or not port.getName().startswith("scan_in"):
        continue
    visited = set()
    step = successors(port.getNet())
    while len(step) == 1 and step[0][0] is not None and step[0][0].getId() not in visited:
        flop = step[0][0]
        visited.add(flop.getId())
        output = flop.findITerm("QN").getNet()
        step = successors(output)
        if len(step) == 1 and step[0][0] is not None and step[0][1].getNet().getId() == output.getId():
            candidates.append((flop, step[0][1]))
if not candidates:
    sys.exit("fault: no scan flop with a direct successor on a chain")

# The new cell is wider than the flop, so the flop farthest from every macro
# is taken to keep it clear of the halos.
macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]


def clearance(inst):
    box = inst.getBBox()
    gaps = [max(other.xMin() - box.xMax(), box.xMin() - other.xMax(),
                other.yMin() - box.yMax(), box.yMin() - other.yMax()) for other in macros]
    return min(gaps) if gaps else 0


flop, successor = max(candidates, key=lambda pair: (clearance(pair[0]), pair[0].getName()))

# ============================================================================
# Swap and bypass
# ============================================================================
# The next scan input moves to this flop's scan-in net, so the chain skips
# the flop. SETN and RESETN are left open, because only the cell kind and the
# chain are judged here.
name = flop.getName()
nets = {iterm.getMTerm().getName(): iterm.getNet() for iterm in flop.getITerms()}
successor.disconnect()
successor.connect(nets["SI"])

x, y = flop.getLocation()
orient = flop.getOrient()
odb.dbInst_destroy(flop)
replacement = odb.dbInst_create(block, master, name)
for pin, net in nets.items():
    if net is not None and replacement.findITerm(pin) is not None:
        replacement.findITerm(pin).connect(net)
replacement.setOrient(orient)
replacement.setLocation(x, y)
replacement.setPlacementStatus("PLACED")

fault.save(db, args.db)
distance = clearance(replacement) / block.getDbUnitsPerMicron()
fault.done("%s is now %s, %.1f um from the nearest macro, and %s takes its scan input"
           % (name, args.master, distance, successor.getInst().getName()))
