# ============================================================================
# floorplan_engine.py : dat_engine outline, macros and pins
# ============================================================================
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import floorplan_common as fp

design, block = fp.load()

utilization = float(os.environ["UTILIZATION"])
margin = float(os.environ["CORE_MARGIN"])
channel = float(os.environ["PIN_CHANNEL"])
halo = float(os.environ["MACRO_HALO"])
finalize_height = float(os.environ["FINALIZE_HEIGHT"])

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
k_banks = fp.instances_of(block, "fakeram_256x128", os.environ["K_BANKS"])
v_banks = fp.instances_of(block, "fakeram_256x128", os.environ["V_BANKS"])
accumulators = fp.instances_of(block, "fakeregfile_64x64")
if len(k_banks) != 2 or len(v_banks) != 2 or len(accumulators) != 4:
    fp.fail("expected 2 K banks, 2 V banks and 4 accumulators, found %d, %d and %d"
            % (len(k_banks), len(v_banks), len(accumulators)))
if {inst.getName() for inst in k_banks} & {inst.getName() for inst in v_banks}:
    fp.fail("the K and V patterns match the same macro")

scale = block.getDbUnitsPerMicron()
M4_PITCH = 0.048
bank_width = k_banks[0].getMaster().getWidth() / scale
bank_height = k_banks[0].getMaster().getHeight() / scale
acc_width = accumulators[0].getMaster().getWidth() / scale

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The two bank rows set the height. The width then gives the starting
# utilization of cells and macros over the core.
cell_area, macro_area = fp.areas(block)
core_height = fp.snap_up(2 * bank_height, fp.ROW_HEIGHT)
core_width = fp.snap_up((cell_area + macro_area) / utilization / core_height, fp.SITE_WIDTH)
logic_left = margin + 2 * bank_width + channel
logic_width = core_width + margin - logic_left
if logic_width < 4 * (acc_width + 2 * halo):
    fp.fail("logic region of %.1f um cannot hold the accumulator row" % logic_width)

die_width = core_width + 2 * margin
die_height = core_height + 2 * margin
design.evalTclString(
    "initialize_floorplan -site asap7sc7p5t -die_area {0 0 %.3f %.3f} -core_area {%.3f %.3f %.3f %.3f}"
    % (die_width, die_height, margin, margin, margin + core_width, margin + core_height))
design.evalTclString("source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl")

# ----------------------------------------------------------------------------
# K and V banks
# ----------------------------------------------------------------------------
# Both columns are mirrored, so the pins on each macro's left edge face east.
# The west column's pins open into the pin channel and reach the logic over
# the east column on M5 and M6.
# The upper row stands flush with the top of the core, so that the core's
# spare height becomes a gap between the rows. Abutted, the lowest read-data
# pin of an upper bank lies within M4's wide-metal spacing of the lower
# bank's obstruction, and its wire cannot be routed clean.
west_x = margin
east_x = margin + bank_width + channel
upper_y = math.floor((margin + core_height - bank_height) / M4_PITCH + 1e-6) * M4_PITCH
lower_y = margin
fp.place_macro(design, k_banks[0], west_x, upper_y, "MY")
fp.place_macro(design, k_banks[1], east_x, upper_y, "MY")
fp.place_macro(design, v_banks[0], west_x, lower_y, "MY")
fp.place_macro(design, v_banks[1], east_x, lower_y, "MY")

core_top = margin + core_height
if max(fp.macro_box(block, inst)[3] for inst in k_banks) > core_top + 1e-6:
    fp.fail("the upper banks reach beyond the core's top at %.3f um" % core_top)
bank_gap = min(fp.macro_box(block, inst)[1] for inst in k_banks) \
    - max(fp.macro_box(block, inst)[3] for inst in v_banks)
if bank_gap < float(os.environ["BANK_GAP"]) - 1e-6:
    fp.fail("gap of %.3f um between the bank rows, at least %s um needed"
            % (bank_gap, os.environ["BANK_GAP"]))

# ----------------------------------------------------------------------------
# Accumulator row
# ----------------------------------------------------------------------------
# The row lies between the PV lanes above and finalize below. Each macro sits
# at the east end of a quarter of the logic width, so that its pins face a
# channel of its own.
acc_y = margin + fp.snap_up(finalize_height, fp.ROW_HEIGHT)
slot = logic_width / 4
for index, inst in enumerate(accumulators):
    acc_x = fp.snap_up(logic_left + (index + 1) * slot - acc_width, fp.SITE_WIDTH)
    acc_x = min(acc_x, margin + core_width - acc_width)
    fp.place_macro(design, inst, acc_x, acc_y, "R0")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
for inst in k_banks + v_banks + accumulators:
    x1, y1, x2, y2 = fp.macro_box(block, inst)
    fp.blockage(block, (max(x1 - halo, 0), max(y1 - halo, 0),
                        min(x2 + halo, die_width), min(y2 + halo, die_height)))
fp.trim_rows(block, (0, 0, east_x + bank_width, die_height))

# Rows under the accumulators and their halo come out too, so that the
# followpin rails stop short of the macros' M1 and M2 obstruction.
for inst in accumulators:
    x1, y1, x2, y2 = fp.macro_box(block, inst)
    fp.trim_rows(block, (x1 - halo, y1 - halo, x2 + halo, y2 + halo))

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# Inputs on the north edge and outputs on the south edge, both over the logic.
# The output port's handshake input (out_ready) joins the outputs on the
# south edge, where the specification's pin plan puts the out_ port and the
# finalize unit that it stalls.
ports = fp.signal_ports(block)
inputs = [bterm.getName() for bterm in ports
          if bterm.getIoType() == "INPUT" and not bterm.getName().startswith("out_")]
outputs = [bterm.getName() for bterm in ports
           if bterm.getIoType() == "OUTPUT" or bterm.getName().startswith("out_")]
others = [bterm.getName() for bterm in ports if bterm.getIoType() not in ("INPUT", "OUTPUT")]
if others:
    fp.fail("ports with no direction: %s" % " ".join(others))
span = (logic_left + halo, margin + core_width - halo)
fp.place_edge_pins(block, inputs, "north", span, "M5")
fp.place_edge_pins(block, outputs, "south", span, "M5")

# ----------------------------------------------------------------------------
# Database and report
# ----------------------------------------------------------------------------
core_area = core_width * core_height
report = [
    "outline        %.3f x %.3f um" % (die_width, die_height),
    "core           %.3f x %.3f um" % (core_width, core_height),
    "cell area      %.1f um2" % cell_area,
    "macro area     %.1f um2" % macro_area,
    "utilization    %.1f %%" % (100.0 * (cell_area + macro_area) / core_area),
    "pins           %d north, %d south" % (len(inputs), len(outputs)),
    "bank gap       %.3f um" % bank_gap,
]
for inst in k_banks + v_banks + accumulators:
    x1, y1, x2, y2 = fp.macro_box(block, inst)
    report.append("macro          %-40s %8.3f %8.3f %s" % (inst.getName(), x1, y1, inst.getOrient()))
fp.finish(design, block, os.environ["OUT_DB"], report, os.environ["REPORT"])
