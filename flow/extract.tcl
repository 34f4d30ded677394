# ============================================================================
# extract.tcl : extraction of a routed database into the timer
# ============================================================================
# extract_parasitics alone leaves the timer without the wires: on R11's
# routed tile every one of 26,160 drivers stayed unannotated, and the final
# report read +72.6 ps of setup where sign-off read -534.8 ps. The extracted
# SPEF is written and read back, once for each loaded corner.
proc extract_routed {spef} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  read_extracted $spef
  # Every driver must be annotated, else the slack is a wire-less reading.
  set report [file rootname $spef]_annotation.rpt
  report_parasitic_annotation -report_unannotated > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    error "extract: no count of unannotated drivers in $report"
  }
  # A driver whose net reaches no load has no wire to extract (the engines'
  # out_last pins, which the tile leaves open).
  set loaded {}
  set open_drivers 0
  foreach line [split $text "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "extract: unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction==input"]}]
    if {[llength $loads] == 0} {
      incr open_drivers
    } else {
      lappend loaded $name
    }
  }
  if {$open_drivers + [llength $loaded] != $count} {
    error "extract: $count unannotated drivers counted, [expr {$open_drivers + [llength $loaded]}] listed in $report"
  }
  if {[llength $loaded] > 0} {
    error "extract: [llength $loaded] drivers of loaded nets have no extracted parasitics, such as [lindex $loaded 0] ($report)"
  }
  puts "extract: every loaded driver annotated; $open_drivers drivers without loads"
}

# Reads an extracted SPEF for each loaded corner
proc read_extracted {spef} {
  set scenes [sta::scenes]
  if {[llength $scenes] > 1} {
    foreach scene $scenes {
      read_spef -corner $scene $spef
    }
  } else {
    read_spef $spef
  }
}
