# ============================================================================
# view_check.tcl : input check slacks of a block or its view
# ============================================================================
set corner $::env(CHECK_CORNER)
set side   $::env(CHECK_SIDE)
set platform $::env(FLOW_HOME)/platforms/asap7

proc need {path} {
  if {![file readable $path]} {
    error "view_check: missing file $path"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach vt {L R SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      error "view_check: no single $part ${vt}VT library of corner $corner"
    }
    read_liberty $lib
  }
}
foreach lib $::env(CHECK_MACRO_LIBS) {
  need $lib
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# The block side reads the routed database and its extracted wires, the view
# side a wrapper that holds the block's timing model alone.
if {$side eq "block"} {
  need $::env(CHECK_DB)
  read_db $::env(CHECK_DB)
} else {
  need $::env(CHECK_VIEW)
  read_liberty $::env(CHECK_VIEW)
  need $::env(CHECK_WRAPPER)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_DESIGN)
}
set ::clock_tree_built 1
need $::env(CHECK_SDC)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$side eq "block"} {
  need $::env(CHECK_SPEF)
  read_spef $::env(CHECK_SPEF)
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------
# The worst setup and hold slack from each data input to an instance pin,
# taken back to an arrival of 0 at the port. The port budgets count from the
# registers' mean clock arrival, which the view side has none of.
set handle [open $::env(CHECK_OUT) w]
foreach port [all_inputs -no_clocks] {
  set row {}
  foreach delay {max min} {
    set worst none
    foreach path [find_timing_paths -from $port -path_delay $delay -group_path_count 50 \
                    -endpoint_path_count 1] {
      if {[string first / [get_full_name [get_property $path endpoint]]] < 0} {
        continue
      }
      set start [get_property [lindex [get_property $path points] 0] arrival]
      set slack [expr {[get_property $path slack] + ($delay eq "max" ? $start : -$start)}]
      if {$worst eq "none" || $slack < $worst} {
        set worst $slack
      }
    }
    lappend row $worst
  }
  puts $handle "[get_full_name $port] [join $row { }]"
}
close $handle
puts "view_check: wrote $::env(CHECK_OUT)"
