# ============================================================================
# flat_timing.tcl : assembled tile timed flat in OpenSTA
# ============================================================================
set corner    $::env(FLAT_CORNER)
set mode      $::env(FLAT_MODE)
set report    $::env(FLAT_REPORT)
set summary   $::env(FLAT_SUMMARY)
set path_rows $::env(FLAT_PATHS)

# Every figure goes to the summary as "key value", which the runner reads.
set summary_file [open $summary w]
proc figure {key value} {
  global summary_file
  puts $summary_file "$key $value"
  flush $summary_file
}

set started [clock milliseconds]
proc lap {key} {
  global started
  set now [clock milliseconds]
  figure $key [format %.1f [expr {($now - $started) / 1000.0}]]
  set started $now
}

proc need {path} {
  if {![file readable $path]} {
    error "missing file $path"
  }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

# The kit ships two SIMPLE views at FF. The 211120 set is the one that every
# other corner and sign-off use.
set cell_libs {}
foreach vt {L R SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      error "no single $part ${vt}VT library of corner $corner"
    }
    lappend cell_libs $lib
  }
}
foreach lib $cell_libs {
  read_liberty $lib
}

# The SRAM views are typical only, so every corner reads the same files.
set macro_libs $::env(FLAT_MACRO_LIBS)
foreach lib $macro_libs {
  need $lib
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The engine netlist defines dat_engine, so the tile's four engine instances
# link to it and are timed cell by cell.
need $::env(FLAT_ENGINE_NETLIST)
need $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design dat_tile

set engines [lsort [lmap cell [get_cells -filter "ref_name == dat_engine" *] {get_full_name $cell}]]
if {[llength $engines] != 4} {
  error "dat_tile holds [llength $engines] dat_engine instances, expected 4"
}
figure engines [llength $engines]

# Tap and filler cells have no timing view and stay black boxes. Any other
# black box would cut paths silently.
set leaves [get_cells -hierarchical -filter "is_hierarchical == 0" *]
set masters {}
foreach cell $leaves {
  dict incr masters [get_property $cell ref_name]
}
foreach master [dict keys $masters] {
  if {[string match TAPCELL* $master] || [string match FILLER* $master]} {
    continue
  }
  if {[get_lib_cells -quiet */$master] eq ""} {
    error "[dict get $masters $master] instances of $master have no timing view"
  }
}
figure instances [llength $leaves]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
need $::env(FLAT_TILE_SPEF)
read_spef $::env(FLAT_TILE_SPEF)
foreach {instance spef} $::env(FLAT_ENGINE_SPEFS) {
  need $spef
  if {$instance ni $engines} {
    error "SPEF given for $instance, which is no dat_engine instance"
  }
  read_spef -path $instance $spef
}

lap load_s

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The port budgets count from the registers' mean clock arrival once the
# tree is built, and the SDC measures it on the whole flat tile.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
need $::env(FLAT_SDC)
source $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The tile's SDC derates the typical-only macros that the tile itself holds.
# Flat, the engines' accumulator macros appear as well, so each typical-only
# view that is loaded gets the same derate here.
foreach lib $macro_libs {
  set cells [get_lib_cells -quiet [file rootname [file tail $lib]]/*]
  if {[llength $cells] == 0} {
    error "no cell of library [file rootname [file tail $lib]] to derate"
  }
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late  -cell_delay 1.10 $cells
}

# Paths that cross an engine boundary pass one of its pins, and each
# engine's are kept in a path group of their own.
foreach instance $engines {
  group_path -name $instance -through [get_pins $instance/*]
}
lap sdc_s

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
# A driver is loaded when its net, followed through the hierarchy, reaches a
# cell input or an output port. Synthesis leaves some drivers dangling, and
# the parasitic writer gives those nets nothing.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      error "unannotated driver $name is neither a pin nor a port"
    }
    set term [[sta::get_port_pin $port] term]
    set net [expr {$term eq "NULL" ? "NULL" : [$term net]}]
  } else {
    set net [$pin net]
  }
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_leaf] && [$other is_load]} {
      set found 1
    } elseif {[$other is_top_level_port] && [get_property [get_ports [get_full_name $other]] direction] ne "input"} {
      set found 1
    }
  }
  $pins finish
  return $found
}

# The report lists unannotated drivers, then partially annotated drivers
# with their unannotated loads one step further in.
set annotation_file [file rootname $report]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
set section ""
set unannotated {}
set partial {}
set counts {}
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section none
    dict set counts none $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "none"} {
    lappend unannotated $name
  } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partial"} {
    lappend partial $name
  } elseif {[regexp {^  (\S+)$} $line] && $section eq "partial"} {
    continue
  } elseif {[string trim $line] ne ""} {
    error "report_parasitic_annotation line not understood: $line"
  }
}
if {![dict exists $counts none] || ![dict exists $counts partial]} {
  error "report_parasitic_annotation gave no count of unannotated drivers"
}
if {[dict get $counts none] != [llength $unannotated] || [dict get $counts partial] != [llength $partial]} {
  error "report_parasitic_annotation counts differ from the drivers that it lists"
}

set missing {}
foreach name $unannotated {
  if {[loaded $name]} {
    lappend missing $name
  }
}
figure unannotated_drivers [llength $unannotated]
figure unannotated_loaded  [llength $missing]
figure partial_drivers     [llength $partial]
lap annotation_s

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------
figure setup_wns [format %.2f [worst_slack -max]]
figure setup_tns [format %.2f [total_negative_slack -max]]
figure hold_wns  [format %.2f [worst_slack -min]]
figure hold_tns  [format %.2f [total_negative_slack -min]]
figure units [sta::unit_scale_abbreviation time]s

# Worst boundary path of each engine
foreach instance $engines {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_group $instance -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      figure ${check}_boundary_$instance none
    } else {
      figure ${check}_boundary_$instance [format %.2f [get_property [lindex $ends 0] slack]]
    }
  }
}
lap analysis_s

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set output [open $report w]
puts $output "Flat timing of dat_tile, mode $mode, corner $corner"
puts $output ""
foreach line [split [string trim $annotation] "\n"] {
  if {[string match Found* $line]} {
    puts $output $line
  }
}
foreach name $missing {
  puts $output "unannotated driver with loads: $name"
}
close $output

report_wns -max >> $report
report_tns -max >> $report
report_wns -min >> $report
report_tns -min >> $report

# Worst paths of every group, the engine boundaries among them
foreach side {max min} {
  report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} \
    -group_path_count $path_rows -digits 2 >> $report
}

lap report_s
figure done 1
close $summary_file

# The flow's stage tile-vt3 sources its swaps here (flow/vt_flat_hook.tcl),
# once the figures above are written; the check itself sets no hook.
if {[info exists ::env(FLAT_HOOK)] && $::env(FLAT_HOOK) ne ""} {
  source $::env(FLAT_HOOK)
}
