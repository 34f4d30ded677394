# ============================================================================
# views.tcl : abstract LEF and one-corner timing model
# ============================================================================
source flow/setup.tcl
set design $::env(DESIGN)
set out    $::env(VIEW_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# write_timing_model counts a port's driving cell into every arc, so the
# model is written from a copy of the SDC without set_driving_cell.
set handle [open $::env(SDC)]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
set view_sdc $out/${design}_views_$corner.sdc
set handle [open $view_sdc w]
puts $handle [join $kept "\n"]
close $handle
puts "views: $dropped set_driving_cell commands left out of $view_sdc"
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $view_sdc

# ----------------------------------------------------------------------------
# Parasitics and derates
# ----------------------------------------------------------------------------
# The parent applies the common 5% derate to the model's arcs, so the SDC's
# derates are cleared and only the remainder of the SRAMs' 10% goes in.
unset_timing_derate
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set typical_only [get_lib_cells -quiet [lmap name $::env(TYPICAL_ONLY) {string cat */ $name}]]
if {[llength $typical_only] > 0} {
  set_timing_derate -early [expr {0.90 / 0.95}] -cell_delay -cell_check $typical_only
  set_timing_derate -late  [expr {1.10 / 1.05}] -cell_delay -cell_check $typical_only
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
puts "views: wrote $out/${design}_$corner.lib"
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  puts "views: wrote $out/$design.lef"
}

# ----------------------------------------------------------------------------
# Cell power estimate
# ----------------------------------------------------------------------------
# The parent's first IR estimate takes the cells' power at the typical corner
# with a toggle rate of 0.2 on every input. Macro power is counted there from
# the specification instead.
if {$corner eq "TT"} {
  set_power_activity -input -activity 0.2
  tee -variable power_report {report_power}
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> total_w] ||
      ![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_report -> macro_w]} {
    error "views: report_power has no Total or Macro line"
  }
  set cells_mw [expr {($total_w - $macro_w) * 1e3}]
  set handle [open $out/${design}_power_TT.rpt w]
  puts $handle $power_report
  puts $handle [format "cells_mw %.3f" $cells_mw]
  close $handle
  puts [format "power: %s cells %.2f mW at TT, toggle rate 0.2" $design $cells_mw]
}
