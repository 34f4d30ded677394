# ============================================================================
# dat_engine.sdc : head engine timing constraints for every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Sign-off names its mode in SIGNOFF_MODE and the flow in DAT_MODE. With
# neither set the flow's own mode applies, which leaves test_mode and scan_en
# free so that placement and the clock tree repair hold on the shift paths.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(DAT_MODE)]} {
  set mode $::env(DAT_MODE)
} else {
  set mode flow
}
if {[info exists ::env(DAT_MODE)] && $::env(DAT_MODE) ne $mode} {
  error "dat_engine.sdc: SIGNOFF_MODE is $mode but DAT_MODE is $::env(DAT_MODE)"
}
if {$mode ni {func shift bist flow}} {
  error "dat_engine.sdc: unknown mode $mode (func, shift, bist or flow)"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the kit's Liberty
set core_period [expr {$mode eq "shift" ? 10000.0 : 833.3}]

create_clock -name core_clk -period $core_period [get_ports clk]

set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  10.0 [all_clocks]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# Variation on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The fakeram and fakeregfile views are characterized at the typical corner
# only, so their delays carry twice the variation margin of the kit's cells.
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  set views [get_lib_cells -quiet */$macro]
  if {![llength $views]} {
    error "dat_engine.sdc: no Liberty view of $macro is loaded"
  }
  set_timing_derate -early -cell_delay 0.90 $views
  set_timing_derate -late  -cell_delay 1.10 $views
}

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Test control held per mode. mbist_en is held in no mode, because the
# collars' select switches at core speed in func as well as in bist.
switch $mode {
  func -
  bist {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    set_case_analysis 1 [get_ports test_mode]
    set_case_analysis 1 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------------
# Port electrical environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10.0 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Port delays count from the registers' mean clock arrival once the tree is
# built, so this file is read again after clock tree synthesis.
source /opt/signoff/sdc.tcl

set core_clock [at_mean_arrival core_clk]

# Every engine port is registered on both sides of the boundary. The top's
# register and its wire take 40% of the period outside each port (333 ps at
# 1.2 GHz), the engine's own path 40% inside, and the wire between the two
# registers the rest less uncertainty.
set port_delay [expr {0.4 * $core_period}]

set test_inputs [get_ports {test_mode scan_en}]
set inputs      [get_ports -filter "direction == input" {kv_* q_* out_* mbist_* scan_in* rst_n}]
set outputs     [all_outputs]
if {$mode eq "flow"} {
  lappend inputs {*}$test_inputs
}

set_input_delay  {*}$core_clock -max $port_delay $inputs
set_input_delay  {*}$core_clock -min 0.0         $inputs
set_output_delay {*}$core_clock -max $port_delay $outputs
set_output_delay {*}$core_clock -min 0.0         $outputs

# Test controls, free only in the flow's own mode
if {$mode eq "flow"} {
  # The test controls are held in func and bist and change only between
  # shift cycles, so their setup is timed over the 10 ns shift period
  # (12 core cycles) and hold stays on the launch edge. Timed at one core
  # cycle, they would be repaired for a case that no mode has.
  set_multicycle_path -setup 12 -from $test_inputs
  set_multicycle_path -hold  11 -from $test_inputs
}
