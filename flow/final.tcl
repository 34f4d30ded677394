# ============================================================================
# final.tcl : extraction, final timing and the final database
# ============================================================================
source flow/setup.tcl
set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
set out     $::env(OUT_DIR)
file mkdir $reports

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches.
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [lsort -unique $physical] $out/6_final.v

# ----------------------------------------------------------------------------
# Extraction and timing
# ----------------------------------------------------------------------------
# The kit gives M8 and M9 no resistance, which stops extraction and the
# drop analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The SDC is read on the extracted wires, so that its port delays count from
# the register that sign-off picks. Extraction runs again to time its loads.
source flow/extract.tcl
extract_routed $reports/9_final.spef
set ::parasitics_ready 1
source flow/timing.tcl
extract_routed $reports/9_final.spef
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/9_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/9_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/9_electrical.rpt
report_clock_skew > $reports/9_clock_skew.rpt

set summary [open $reports/9_final_summary.rpt w]
foreach line [corner_slacks] {
  puts $summary $line
  puts "final: $line"
}
puts $summary "instances [llength [$block getInsts]]"
close $summary

