# ============================================================================
# clock_tree_long_net.py : one register clocked from the bare port net
# ============================================================================
import argparse
import os
import shutil
import subprocess
import sys

import odb

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

parser = argparse.ArgumentParser()
parser.add_argument("--db", default="build/dat_engine/6_cts.odb")
parser.add_argument("--sdc", default="constraints/dat_engine.sdc")
parser.add_argument("--macro-libs", default="build/kit/fakeram_256x128.lib build/kit/fakeregfile_64x64.lib")
parser.add_argument("--corner", default="SS")
parser.add_argument("--out", default="build/clock_tree/faults/long_net")
args = parser.parse_args([arg for arg in sys.argv[1:] if arg != "--"])
os.chdir(ROOT)
os.makedirs(args.out, exist_ok=True)


def tree(database, name):
    env = dict(os.environ, TREE_LEVEL="dat_engine", TREE_CORNER=args.corner, TREE_DB=database,
               TREE_SDC=args.sdc, TREE_MACRO_LIBS=args.macro_libs,
               TREE_SUMMARY=os.path.join(args.out, name + ".txt"))
    env.pop("TREE_SPEF", None)
    run = subprocess.run(["openroad", "-no_init", "-exit", "scripts/clock_tree.tcl"], env=env,
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.out, name + ".log"), "w") as log:
        log.write(run.stdout)
    return run.returncode, run.stdout


# ----------------------------------------------------------------------------
# Clean copy first
# ----------------------------------------------------------------------------
code, output = tree(args.db, "clean")
if code != 0:
    sys.exit("fault: the clean database already fails (%s/clean.log)" % args.out)

# ----------------------------------------------------------------------------
# Damage
# ----------------------------------------------------------------------------
# The first flop by name leaves its leaf buffer, hangs on the clock port's
# own net and moves to the core corner farthest from the port.
damaged = os.path.join(args.out, "damaged.odb")
shutil.copyfile(args.db, damaged)
db = odb.dbDatabase.create()
odb.read_db(db, damaged)
block = db.getChip().getBlock()
port_net = block.findBTerm("clk").getNet()

flops = sorted((inst for inst in block.getInsts()
                if inst.getMaster().getName().startswith(("SDFH", "DFFH"))), key=lambda inst: inst.getName())
if not flops:
    sys.exit("fault: no flop in %s" % args.db)
flop = flops[0]
clock_pin = flop.findITerm("CLK")
clock_pin.disconnect()
clock_pin.connect(port_net)

port_box = block.findBTerm("clk").getBPins()[0].getBBox()
core = block.getCoreArea()
x = core.xMin() if port_box.xMin() - core.xMin() > core.xMax() - port_box.xMax() else core.xMax() - flop.getBBox().getDX()
y = core.yMin() if port_box.yMin() - core.yMin() > core.yMax() - port_box.yMax() else core.yMax() - flop.getBBox().getDY()
flop.setLocation(x, y)
odb.write_db(db, damaged)

# ----------------------------------------------------------------------------
# Damaged copy must fail on skew
# ----------------------------------------------------------------------------
code, output = tree(damaged, "damaged")
if code == 0:
    sys.exit("fault: the tree check passed with %s on the port net" % flop.getName())
if "core_clk.registers.skew" not in output:
    sys.exit("fault: the tree check failed, but not on register skew (%s/damaged.log)" % args.out)
print("fault: %s on the bare port net fails the tree check:" % flop.getName())
for line in output.splitlines():
    if line.startswith(("clock_tree:", "core_clk.registers")):
        print("  " + line)
