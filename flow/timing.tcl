# ============================================================================
# timing.tcl : constraints, wire models and derates for a stage
# ============================================================================
# CLOCK_TREE_BUILT is set by the stages after the tree, whose port budgets
# count from the registers' mean clock arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {[info exists ::clock_tree_built]} {
  set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# OCV derates on every cell and net
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The kit's SRAM views are typical only, so they carry a wider derate.
set typical_only [get_lib_cells -quiet [lmap name $::env(TYPICAL_ONLY) {string cat */ $name}]]
if {[llength $typical_only] > 0} {
  set_timing_derate -early 0.90 -cell_delay -cell_check $typical_only
  set_timing_derate -late  1.10 -cell_delay -cell_check $typical_only
}

# Slack of each loaded corner, in ps
proc corner_slacks {} {
  set lines {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    set hold  [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    lappend lines [format "%-8s setup WNS (ps) %-10s hold WNS (ps) %s" $name $setup $hold]
  }
  return $lines
}

# Hold repair settings of the level
proc hold_repair_args {} {
  if {[info exists ::env(HOLD_KEEP_SETUP)] && $::env(HOLD_KEEP_SETUP)} {
    return [list -max_buffer_percent 15]
  }
  return [list -allow_setup_violations -max_buffer_percent 40]
}
