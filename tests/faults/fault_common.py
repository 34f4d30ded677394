# ============================================================================
# fault_common.py : shared steps of the database faults
# ============================================================================
import argparse
import fnmatch
import os
import sys

import odb


def arguments(*extra):
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True, help="database to damage in place")
    for name, kind in extra:
        parser.add_argument(name, type=kind, required=True)
    return parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def save(db, path):
    # A symlink is replaced by a real file, and the old time is kept, so that
    # the database order item still sees the stages in order.
    stamp = os.stat(path)
    if os.path.islink(path):
        os.unlink(path)
    odb.write_db(db, path)
    os.utime(path, (stamp.st_atime, stamp.st_mtime))


def dbu(block, microns):
    return int(round(microns * block.getDbUnitsPerMicron()))


def find_inst(block, pattern):
    found = [inst for inst in block.getInsts()
             if fnmatch.fnmatchcase(inst.getName().replace("\\", ""), pattern)]
    if not found:
        sys.exit("fault: no instance matches %s" % pattern)
    return sorted(found, key=lambda inst: inst.getName())[0]


def clear_around(block, box, margin):
    # Cells in the box grown by the margin are unplaced, so that a moved or
    # turned macro leaves its halo clean and only the intended item fails.
    # They are kept in the netlist, because removing them would cut the scan
    # chains that run through them.
    x1, y1, x2, y2 = box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin
    cleared = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        cell = inst.getBBox()
        if cell.xMin() < x2 and x1 < cell.xMax() and cell.yMin() < y2 and y1 < cell.yMax():
            inst.setPlacementStatus("UNPLACED")
            cleared += 1
    return cleared


def done(message):
    print("fault: %s" % message)
