# ============================================================================
# engine_hold_derate.tcl : early derate on the engines' arcs
# ============================================================================
# Sourced at the end of the tile's ECO edits, ahead of the hold batch. The
# engine's timing view holds one clock-to-output arc for early and late, and
# flat timing of R23jG read hold from the engines' outputs 19.3 ps worse at
# SS than the tile did through the view (-8.97 ps against +10.28 ps into
# u_out's intake registers, an arc of 368.7 ps). With ECO_ENGINE_HOLD_DERATE
# set, the hold batch times those arcs early by that factor in place of the
# common 0.95; late arcs keep theirs.
if {[info exists ::env(ECO_ENGINE_HOLD_DERATE)] && $::env(ECO_ENGINE_HOLD_DERATE) ne ""} {
  set engine_cells [get_lib_cells -quiet */dat_engine]
  if {[llength $engine_cells] == 0} {
    error "engine_hold_derate: no dat_engine view loaded"
  }
  set_timing_derate -early $::env(ECO_ENGINE_HOLD_DERATE) -cell_delay $engine_cells
  puts "engine_hold_derate: early cell derate $::env(ECO_ENGINE_HOLD_DERATE) on [llength $engine_cells] dat_engine views"
}
