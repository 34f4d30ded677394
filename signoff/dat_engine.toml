# ============================================================================
# dat_engine.toml : sign-off configuration of the head engine
# ============================================================================
include = "signoff/dat_engine.limits.toml"
design  = "designs/dat_engine.json"

patience = 2

[vars]
kit_views = "build/kit"

[files]
synth = "build/dat_engine/1_synth.v"
odb   = "build/dat_engine/6_final.odb"
gds   = "build/dat_engine/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dat_engine.sdc"]
vars = { DAT_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/dat_engine.sdc"]
vars = { DAT_MODE = "shift" }

[[mode]]
name = "bist"
sdc  = ["constraints/dat_engine.sdc"]
vars = { DAT_MODE = "bist" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Every engine port is registered on both sides, and each side takes 40% of
# the period outside its own registers (333 ps at 1.2 GHz, 4 ns in shift).
[[timing.port]]
name       = "*"
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 10.0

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

# Used only by the tile's RTL around the engine in the bench
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps the flops for scan flops and stitches the chains after synthesis, and the RTL has the scan ports with outputs tied low; test_mode only opens the clock gates for scan shift, which no functional run enters; scripts/scan_shift.py shifts data through every chain of the final netlist"
