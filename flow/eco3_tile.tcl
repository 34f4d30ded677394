# ============================================================================
# eco3_tile.tcl : the tile's edits in its third ECO round (ECO_TCL)
# ============================================================================
# The third round makes the second round's edits (flow/eco2_tile.tcl) on the
# second round's routed database, with one difference: registers are never
# resized. A resized register has every net of its own rerouted, its clock
# leaf too. In R22's second round, u_kv/port_data[121] went from SDFHx1 to
# SDFHx2 for 297.1 ps at its output, its port clock leaf was routed again,
# and the leaf's buffer clkbuf_leaf_12_u_kv/port_clk took 44.0 ps at FF in
# place of 35.1: u_kv/port_data[25] then read -2.1 ps of hold at FF, where
# the round had left it at +15.0 ps before its route. Registers, latches and
# clock gates therefore have no larger drive here, and are listed as not
# sizable.
rename eco_next_drive eco_next_drive_any
proc eco_next_drive {master} {
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
    return {}
  }
  return [eco_next_drive_any $master]
}
source flow/eco2_tile.tcl

# Gated register groups again, on the second round's extraction
if {[info exists ::env(ECO_GATE_TOLERANCE_PS)] && $::env(ECO_GATE_TOLERANCE_PS) ne ""} {
  source flow/clock_gates_eco.tcl
}
