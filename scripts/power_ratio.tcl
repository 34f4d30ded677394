# ============================================================================
# power_ratio.tcl : one level's power from simulated activity
# ============================================================================
source flow/setup.tcl

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------
read_sdc $::env(SDC)

set parasitics $::env(PARASITICS)
if {$parasitics in {placement placement_tree}} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  if {$parasitics eq "placement_tree"} {
    set_propagated_clock [all_clocks]
  }
} elseif {$parasitics eq "extract"} {
  # The kit gives M8 and M9 no resistance, which stops extraction. These are
  # the extraction rules' values, as in the final stage.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set_propagated_clock [all_clocks]
} else {
  error "power_ratio.tcl: unknown parasitics $parasitics"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_vcd -scope $::env(SCOPE) $::env(VCD)
report_activity_annotation

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
tee -file $::env(REPORT) {report_power -digits 5}
