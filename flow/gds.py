# ============================================================================
# gds.py : stream the final DEF into GDS with the cells' layouts
# ============================================================================
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--tech", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# LEF paths go in as absolute paths, because a technology file's own paths
# count from the DEF's folder and signal vias are lost without a warning.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False

# A master missing from the LEF gets a dummy of no size, and a mirrored copy
# of it is then placed one width off, so a missing master stops the stream.
masters = set()
for path in args.lef:
    with open(path) as handle:
        masters.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

layout = db.Layout()
layout.read(args.def_file, options)
top_index = layout.cell(args.design).cell_index()
errors = 0
for index in layout.cell(args.design).each_child_cell():
    name = layout.cell(index).name
    if name not in masters and not name.startswith("VIA_") and not name.endswith("_DEF_FILL"):
        print("gds: ERROR %s is in no LEF, so its placement is unknown" % name)
        errors += 1
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_") \
            and not cell.name.endswith("_DEF_FILL"):
        cell.clear()

# A hardened block's GDS carries via cells of its own stream, and pdngen gives
# the tile's and the engine's vias the same names with other enclosures
# (R11: VIA_VIA45_1_2_58_58). Read into the same layout, the block's shapes
# were added to the top's cell of that name, and the block was no longer drawn
# as in its library. The top's via cells that a GDS also names are renamed.
def_vias = {cell.name: cell.cell_index() for cell in layout.each_cell()
            if cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL")}
for path in args.gds:
    scan = db.Layout()
    scan.read(path)
    for cell in scan.each_cell():
        if cell.name in def_vias:
            new_name = "%s_%s" % (args.design, cell.name)
            print("gds: %s also names %s; the top's cell becomes %s" % (path, cell.name, new_name))
            layout.rename_cell(def_vias.pop(cell.name), new_name)
for path in args.gds:
    layout.read(path)

result = db.Layout()
result.dbu = layout.dbu
top = result.create_cell(args.design)
top.copy_tree(layout.cell(args.design))

allowed = re.compile(args.allow_empty) if args.allow_empty else None
for cell in result.each_cell():
    if cell.is_empty():
        if allowed is not None and allowed.match(cell.name):
            print("gds: %s has no layout in the kit and stays empty" % cell.name)
        else:
            print("gds: ERROR %s has no layout" % cell.name)
            errors += 1
    if cell.name != args.design and cell.parent_cells() == 0:
        print("gds: ERROR orphan cell %s" % cell.name)
        errors += 1

result.write(args.out)
print("gds: wrote %s with %d errors" % (args.out, errors))
sys.exit(1 if errors else 0)
