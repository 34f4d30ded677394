# ============================================================================
# macro_turned.py : one macro given another orientation in place
# ============================================================================
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fault_common as fault

args = fault.arguments(("--macro", str), ("--orient", str), ("--halo", float))
db, block = fault.load(args.db)
macro = fault.find_inst(block, args.macro)

# The lower left corner stays, and cells under the new footprint and its halo
# are unplaced. A fixed macro is released for the move and fixed again.
x, y = macro.getBBox().xMin(), macro.getBBox().yMin()
status = macro.getPlacementStatus()
macro.setPlacementStatus("PLACED")
macro.setOrient(args.orient)
macro.setLocation(x, y)
macro.setPlacementStatus(status)
cleared = fault.clear_around(block, macro.getBBox(), fault.dbu(block, args.halo))
fault.save(db, args.db)
fault.done("%s turned to %s, %d cells unplaced" % (macro.getName(), args.orient, cleared))
