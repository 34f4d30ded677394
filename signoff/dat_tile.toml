# ============================================================================
# dat_tile.toml : sign-off configuration of the tile
# ============================================================================
include = "signoff/dat_tile.limits.toml"
design  = "design.json"

# The top's DRC and IR runs read the whole tile with its four engines
patience = 4

[vars]
kit_views    = "build/kit"
engine_views = "build/dat_engine"

[files]
synth = "build/dat_tile/1_synth.v"
odb   = "build/dat_tile/6_final.odb"
gds   = "build/dat_tile/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dat_tile.sdc"]
vars = { DAT_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dat_tile.sdc"]
vars = { DAT_MODE = "shift" }

[[mode]]
name = "bist"
sdc  = ["constraints/dat_tile.sdc"]
vars = { DAT_MODE = "bist" }

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The flow writes these Liberty copies without clock-pin internal power, so
# that power.macro_mw alone gives the macros' power. They are typical only.
[[macro]]
name  = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]
lib   = { typical = "$kit_views/fakeram_256x128.lib" }

[[macro]]
name  = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]
lib   = { typical = "$kit_views/fakeregfile_64x64.lib" }

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]
lib   = { typical = "$kit_views/fakeram7_64x256.lib" }

# The engine's timing views are written one corner to a session
[[macro]]
name = "dat_engine"
lef  = "$engine_views/dat_engine.lef"
gds  = "$engine_views/6_final.gds"
lib  = { slow = "$engine_views/dat_engine_SS.lib", typical = "$engine_views/dat_engine_TT.lib", fast = "$engine_views/dat_engine_FF.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func", "bist"]
reason = "asserted asynchronously and released through two flops in each domain that uses it"

# The reset synchronizers are no scan flops, and in shift mode the tester
# holds both resets inactive while the chains load
[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "shift mode carries scan data only, and the reset structure is judged in func and bist"

# In func and bist, scan_en is held at 0 and the scan inputs reach only SI
# pins, which the flops do not select, so the SDC cuts their setup in those
# modes, and the check takes them as asynchronous inputs. They carry no data
# there and are held by the tester; the scan shift run (scripts/scan_shift.py)
# proves on the final netlists that they reach nothing but SI pins and scan
# outputs and that every SE comes from scan_en.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func", "bist"]
reason = "scan inputs, unselected with scan_en held at 0 and held by the tester in func and bist"

# Register names take * for the hierarchy separator, which depends on
# whether synthesis keeps the module. The qualified data comes first, so
# that the shorter synchronizer names take only the request and acknowledge.
[[crossing]]
scheme = "qualified"
from   = ["u_ring*request_write", "u_ring*request_addr", "u_ring*request_data"]
reason = "held by the ring node while its request is high, and taken on the synchronized rising request"

[[crossing]]
scheme = "qualified"
from   = ["u_regs*answer_status", "u_regs*answer_data"]
reason = "held by the core while its acknowledge is high, and taken on the synchronized acknowledge"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring*request"]
reason = "four-phase request level from the ring node into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs*ack"]
reason = "four-phase acknowledge level from the core back to the ring node"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis, and the RTL has the scan ports with outputs tied low; test_mode only opens the clock gates for scan shift, which no functional run enters; scripts/scan_shift.py shifts data through every chain of the final netlist"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# bumps.py: begin (generated, do not edit by hand)
# 30 VDD and 30 VSS bumps on the 290.088 x 500.580 um die
[power.sources]
VDD = [
  ["M9", 25.0, 25.0], ["M9", 17.9, 19.0], ["M9", 32.1, 19.0], ["M9", 17.9, 31.0], ["M9", 32.1, 31.0],
  ["M9", 25.0, 75.0], ["M9", 17.9, 69.0], ["M9", 32.1, 69.0], ["M9", 17.9, 81.0], ["M9", 32.1, 81.0],
  ["M9", 25.0, 125.0], ["M9", 17.9, 119.0], ["M9", 32.1, 119.0], ["M9", 17.9, 131.0], ["M9", 32.1, 131.0],
  ["M9", 25.0, 175.0], ["M9", 17.9, 169.0], ["M9", 32.1, 169.0], ["M9", 17.9, 181.0], ["M9", 32.1, 181.0],
  ["M9", 25.0, 225.0], ["M9", 17.9, 219.0], ["M9", 32.1, 219.0], ["M9", 17.9, 231.0], ["M9", 32.1, 231.0],
  ["M9", 25.0, 275.0], ["M9", 17.9, 269.0], ["M9", 32.1, 269.0], ["M9", 17.9, 281.0], ["M9", 32.1, 281.0],
  ["M9", 25.0, 325.0], ["M9", 17.9, 319.0], ["M9", 32.1, 319.0], ["M9", 17.9, 331.0], ["M9", 32.1, 331.0],
  ["M9", 25.0, 375.0], ["M9", 17.9, 369.0], ["M9", 32.1, 369.0], ["M9", 17.9, 381.0], ["M9", 32.1, 381.0],
  ["M9", 25.0, 425.0], ["M9", 17.9, 419.0], ["M9", 32.1, 419.0], ["M9", 17.9, 431.0], ["M9", 32.1, 431.0],
  ["M9", 25.0, 475.0], ["M9", 17.9, 469.0], ["M9", 32.1, 469.0], ["M9", 17.9, 481.0], ["M9", 32.1, 481.0],
  ["M9", 125.0, 25.0], ["M9", 117.9, 19.0], ["M9", 132.1, 19.0], ["M9", 117.9, 31.0], ["M9", 132.1, 31.0],
  ["M9", 125.0, 75.0], ["M9", 117.9, 69.0], ["M9", 132.1, 69.0], ["M9", 117.9, 81.0], ["M9", 132.1, 81.0],
  ["M9", 125.0, 125.0], ["M9", 117.9, 119.0], ["M9", 132.1, 119.0], ["M9", 117.9, 131.0], ["M9", 132.1, 131.0],
  ["M9", 125.0, 175.0], ["M9", 117.9, 169.0], ["M9", 132.1, 169.0], ["M9", 117.9, 181.0], ["M9", 132.1, 181.0],
  ["M9", 125.0, 225.0], ["M9", 117.9, 219.0], ["M9", 132.1, 219.0], ["M9", 117.9, 231.0], ["M9", 132.1, 231.0],
  ["M9", 125.0, 275.0], ["M9", 117.9, 269.0], ["M9", 132.1, 269.0], ["M9", 117.9, 281.0], ["M9", 132.1, 281.0],
  ["M9", 125.0, 325.0], ["M9", 117.9, 319.0], ["M9", 132.1, 319.0], ["M9", 117.9, 331.0], ["M9", 132.1, 331.0],
  ["M9", 125.0, 375.0], ["M9", 117.9, 369.0], ["M9", 132.1, 369.0], ["M9", 117.9, 381.0], ["M9", 132.1, 381.0],
  ["M9", 125.0, 425.0], ["M9", 117.9, 419.0], ["M9", 132.1, 419.0], ["M9", 117.9, 431.0], ["M9", 132.1, 431.0],
  ["M9", 125.0, 475.0], ["M9", 117.9, 469.0], ["M9", 132.1, 469.0], ["M9", 117.9, 481.0], ["M9", 132.1, 481.0],
  ["M9", 225.0, 25.0], ["M9", 217.9, 19.0], ["M9", 232.1, 19.0], ["M9", 217.9, 31.0], ["M9", 232.1, 31.0],
  ["M9", 225.0, 75.0], ["M9", 217.9, 69.0], ["M9", 232.1, 69.0], ["M9", 217.9, 81.0], ["M9", 232.1, 81.0],
  ["M9", 225.0, 125.0], ["M9", 217.9, 119.0], ["M9", 232.1, 119.0], ["M9", 217.9, 131.0], ["M9", 232.1, 131.0],
  ["M9", 225.0, 175.0], ["M9", 217.9, 169.0], ["M9", 232.1, 169.0], ["M9", 217.9, 181.0], ["M9", 232.1, 181.0],
  ["M9", 225.0, 225.0], ["M9", 217.9, 219.0], ["M9", 232.1, 219.0], ["M9", 217.9, 231.0], ["M9", 232.1, 231.0],
  ["M9", 225.0, 275.0], ["M9", 217.9, 269.0], ["M9", 232.1, 269.0], ["M9", 217.9, 281.0], ["M9", 232.1, 281.0],
  ["M9", 225.0, 325.0], ["M9", 217.9, 319.0], ["M9", 232.1, 319.0], ["M9", 217.9, 331.0], ["M9", 232.1, 331.0],
  ["M9", 225.0, 375.0], ["M9", 217.9, 369.0], ["M9", 232.1, 369.0], ["M9", 217.9, 381.0], ["M9", 232.1, 381.0],
  ["M9", 225.0, 425.0], ["M9", 217.9, 419.0], ["M9", 232.1, 419.0], ["M9", 217.9, 431.0], ["M9", 232.1, 431.0],
  ["M9", 225.0, 475.0], ["M9", 217.9, 469.0], ["M9", 232.1, 469.0], ["M9", 217.9, 481.0], ["M9", 232.1, 481.0],
]
VSS = [
  ["M9", 75.0, 25.0], ["M9", 67.9, 19.0], ["M9", 82.1, 19.0], ["M9", 67.9, 31.0], ["M9", 82.1, 31.0],
  ["M9", 75.0, 75.0], ["M9", 67.9, 69.0], ["M9", 82.1, 69.0], ["M9", 67.9, 81.0], ["M9", 82.1, 81.0],
  ["M9", 75.0, 125.0], ["M9", 67.9, 119.0], ["M9", 82.1, 119.0], ["M9", 67.9, 131.0], ["M9", 82.1, 131.0],
  ["M9", 75.0, 175.0], ["M9", 67.9, 169.0], ["M9", 82.1, 169.0], ["M9", 67.9, 181.0], ["M9", 82.1, 181.0],
  ["M9", 75.0, 225.0], ["M9", 67.9, 219.0], ["M9", 82.1, 219.0], ["M9", 67.9, 231.0], ["M9", 82.1, 231.0],
  ["M9", 75.0, 275.0], ["M9", 67.9, 269.0], ["M9", 82.1, 269.0], ["M9", 67.9, 281.0], ["M9", 82.1, 281.0],
  ["M9", 75.0, 325.0], ["M9", 67.9, 319.0], ["M9", 82.1, 319.0], ["M9", 67.9, 331.0], ["M9", 82.1, 331.0],
  ["M9", 75.0, 375.0], ["M9", 67.9, 369.0], ["M9", 82.1, 369.0], ["M9", 67.9, 381.0], ["M9", 82.1, 381.0],
  ["M9", 75.0, 425.0], ["M9", 67.9, 419.0], ["M9", 82.1, 419.0], ["M9", 67.9, 431.0], ["M9", 82.1, 431.0],
  ["M9", 75.0, 475.0], ["M9", 67.9, 469.0], ["M9", 82.1, 469.0], ["M9", 67.9, 481.0], ["M9", 82.1, 481.0],
  ["M9", 175.0, 25.0], ["M9", 167.9, 19.0], ["M9", 182.1, 19.0], ["M9", 167.9, 31.0], ["M9", 182.1, 31.0],
  ["M9", 175.0, 75.0], ["M9", 167.9, 69.0], ["M9", 182.1, 69.0], ["M9", 167.9, 81.0], ["M9", 182.1, 81.0],
  ["M9", 175.0, 125.0], ["M9", 167.9, 119.0], ["M9", 182.1, 119.0], ["M9", 167.9, 131.0], ["M9", 182.1, 131.0],
  ["M9", 175.0, 175.0], ["M9", 167.9, 169.0], ["M9", 182.1, 169.0], ["M9", 167.9, 181.0], ["M9", 182.1, 181.0],
  ["M9", 175.0, 225.0], ["M9", 167.9, 219.0], ["M9", 182.1, 219.0], ["M9", 167.9, 231.0], ["M9", 182.1, 231.0],
  ["M9", 175.0, 275.0], ["M9", 167.9, 269.0], ["M9", 182.1, 269.0], ["M9", 167.9, 281.0], ["M9", 182.1, 281.0],
  ["M9", 175.0, 325.0], ["M9", 167.9, 319.0], ["M9", 182.1, 319.0], ["M9", 167.9, 331.0], ["M9", 182.1, 331.0],
  ["M9", 175.0, 375.0], ["M9", 167.9, 369.0], ["M9", 182.1, 369.0], ["M9", 167.9, 381.0], ["M9", 182.1, 381.0],
  ["M9", 175.0, 425.0], ["M9", 167.9, 419.0], ["M9", 182.1, 419.0], ["M9", 167.9, 431.0], ["M9", 182.1, 431.0],
  ["M9", 175.0, 475.0], ["M9", 167.9, 469.0], ["M9", 182.1, 469.0], ["M9", 167.9, 481.0], ["M9", 182.1, 481.0],
  ["M9", 275.0, 25.0], ["M9", 267.9, 19.0], ["M9", 282.1, 19.0], ["M9", 267.9, 31.0], ["M9", 282.1, 31.0],
  ["M9", 275.0, 75.0], ["M9", 267.9, 69.0], ["M9", 282.1, 69.0], ["M9", 267.9, 81.0], ["M9", 282.1, 81.0],
  ["M9", 275.0, 125.0], ["M9", 267.9, 119.0], ["M9", 282.1, 119.0], ["M9", 267.9, 131.0], ["M9", 282.1, 131.0],
  ["M9", 275.0, 175.0], ["M9", 267.9, 169.0], ["M9", 282.1, 169.0], ["M9", 267.9, 181.0], ["M9", 282.1, 181.0],
  ["M9", 275.0, 225.0], ["M9", 267.9, 219.0], ["M9", 282.1, 219.0], ["M9", 267.9, 231.0], ["M9", 282.1, 231.0],
  ["M9", 275.0, 275.0], ["M9", 267.9, 269.0], ["M9", 282.1, 269.0], ["M9", 267.9, 281.0], ["M9", 282.1, 281.0],
  ["M9", 275.0, 325.0], ["M9", 267.9, 319.0], ["M9", 282.1, 319.0], ["M9", 267.9, 331.0], ["M9", 282.1, 331.0],
  ["M9", 275.0, 375.0], ["M9", 267.9, 369.0], ["M9", 282.1, 369.0], ["M9", 267.9, 381.0], ["M9", 282.1, 381.0],
  ["M9", 275.0, 425.0], ["M9", 267.9, 419.0], ["M9", 282.1, 419.0], ["M9", 267.9, 431.0], ["M9", 282.1, 431.0],
  ["M9", 275.0, 475.0], ["M9", 267.9, 469.0], ["M9", 282.1, 469.0], ["M9", 267.9, 481.0], ["M9", 282.1, 481.0],
]
# bumps.py: end
