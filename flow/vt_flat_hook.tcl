# ============================================================================
# vt_flat_hook.tcl : threshold-voltage swaps on the flat tile (FLAT_HOOK)
# ============================================================================
# Sourced by scripts/flat_timing.tcl at its end, once the assembled tile is
# loaded at one corner in one mode and its figures are written, for the
# stage tile-vt3 (flow/vt_flat_tile.tcl). The figures and report of that
# script therefore read the tile before these swaps.
#
# VT3_PHASE setup: every setup path under VT3_SETUP_MARGIN_PS has the tile's
# data cells on it swapped to their SL twins one at a time, the slowest stage
# first, until it meets the margin; a swap is undone where the worst hold
# path through the cell then holds less than VT3_HOLD_MARGIN_PS. The cells
# inside the engines are hardened and stay. The swaps go to VT3_SWAPS_OUT.
# VT3_PHASE hold: the swaps in VT3_SWAPS_IN are made, and each is undone
# where the worst hold path through the cell holds less than the margin;
# the rest go to VT3_SWAPS_OUT.
# Either phase then writes the slacks after its swaps to VT3_SLACKS_OUT.
set vt3_phase $::env(VT3_PHASE)
set vt3_hold_margin $::env(VT3_HOLD_MARGIN_PS)

# A tile cell whose twin may stand in: an L or R data cell, no register,
# latch or clock gate, outside the engines
proc vt3_twin {cell} {
  set name [get_full_name $cell]
  if {[regexp {^u_engine[0-9]+/} $name]} {
    return {}
  }
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    return {}
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} {
    return {}
  }
  if {[llength [get_lib_cells -quiet */${base}_ASAP7_75t_SL]] != 1} {
    return {}
  }
  return ${base}_ASAP7_75t_SL
}

# The one loaded view of a master
proc vt3_lib_cell {master} {
  set found [get_lib_cells -quiet */$master]
  if {[llength $found] != 1} {
    error "vt_flat_hook: [llength $found] loaded views of $master"
  }
  return $found
}

# The worst hold slack of any path through the cell's outputs (ps)
proc vt3_hold {cell} {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {[llength $outputs] == 0} {
    error "vt_flat_hook: [get_full_name $cell] has no output pin"
  }
  set paths [find_timing_paths -path_delay min -through $outputs]
  if {[llength $paths] == 0} {
    return 1e6
  }
  set slack [get_property [lindex $paths 0] slack]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

proc vt3_endpoint {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports $name]
  }
  return $pin
}

proc vt3_setup {name} {
  set paths [find_timing_paths -path_delay max -to [vt3_endpoint $name]]
  if {[llength $paths] == 0} {
    error "vt_flat_hook: no setup path to $name"
  }
  return [get_property [lindex $paths 0] slack]
}

# The path's swappable cells, slowest stage first: a list of {delay cell}
proc vt3_cells {path} {
  set cells {}
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$previous eq {} ? 0.0 : $arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[vt3_twin $cell] eq {}} {
      continue
    }
    lappend cells [list $delay [get_full_name $cell]]
  }
  return [lsort -real -decreasing -index 0 $cells]
}

proc vt3_write {path swaps} {
  set channel [open $path w]
  dict for {name change} $swaps {
    puts $channel "$name [join $change { }]"
  }
  close $channel
}

set vt3_swaps {}
set vt3_undone 0
if {$vt3_phase eq "setup"} {
  set margin $::env(VT3_SETUP_MARGIN_PS)
  set first {}
  foreach path [find_timing_paths -path_delay max -slack_max $margin -group_path_count 100000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend first [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
  set first [lsort -real -index 0 $first]
  puts "vt_flat_hook: [llength $first] setup paths under $margin ps"
  foreach entry $first {
    lassign $entry slack name
    # A swap rebuilds the timing graph, so a path is taken afresh and read
    # before the next swap; no path object is kept across one.
    set path [lindex [find_timing_paths -path_delay max -to [vt3_endpoint $name]] 0]
    set now [get_property $path slack]
    set cells [vt3_cells $path]
    puts [format "vt_flat_hook: %s %.2f ps" $name $now]
    foreach entry_cell $cells {
      if {$now >= $margin} {
        break
      }
      set cell_name [lindex $entry_cell 1]
      if {[dict exists $vt3_swaps $cell_name]} {
        continue
      }
      set cell [get_cells $cell_name]
      set old [get_property $cell ref_name]
      set twin [vt3_twin $cell]
      replace_cell $cell [vt3_lib_cell $twin]
      set hold [vt3_hold $cell]
      if {$hold < $vt3_hold_margin} {
        replace_cell $cell [vt3_lib_cell $old]
        puts [format "vt_flat_hook:   %s back to %s: hold %.2f ps" $cell_name $old $hold]
        incr vt3_undone
        continue
      }
      set now [vt3_setup $name]
      dict set vt3_swaps $cell_name [list $old $twin]
      puts [format "vt_flat_hook:   %s from %s to %s: setup %.2f ps, hold %.2f ps" \
        $cell_name $old $twin $now $hold]
    }
  }
} elseif {$vt3_phase eq "hold"} {
  set channel [open $::env(VT3_SWAPS_IN)]
  set listed {}
  foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      error "vt_flat_hook: line not understood in $::env(VT3_SWAPS_IN): $line"
    }
    lappend listed $line
  }
  close $channel
  foreach line $listed {
    lassign $line cell_name old new
    set cell [get_cells $cell_name]
    if {[get_property $cell ref_name] ne $old} {
      error "vt_flat_hook: $cell_name is a [get_property $cell ref_name], not $old"
    }
    replace_cell $cell [vt3_lib_cell $new]
  }
  foreach line $listed {
    lassign $line cell_name old new
    set cell [get_cells $cell_name]
    set hold [vt3_hold $cell]
    if {$hold < $vt3_hold_margin} {
      replace_cell $cell [vt3_lib_cell $old]
      puts [format "vt_flat_hook: %s back to %s: hold %.2f ps" $cell_name $old $hold]
      incr vt3_undone
      continue
    }
    dict set vt3_swaps $cell_name [list $old $new]
  }
} else {
  error "vt_flat_hook: VT3_PHASE $vt3_phase is neither setup nor hold"
}
vt3_write $::env(VT3_SWAPS_OUT) $vt3_swaps
puts "vt_flat_hook: $vt3_phase phase, [dict size $vt3_swaps] swaps kept, $vt3_undone undone for hold"

set channel [open $::env(VT3_SLACKS_OUT) w]
puts $channel [format "setup_wns %.2f" [worst_slack -max]]
puts $channel [format "setup_tns %.2f" [total_negative_slack -max]]
puts $channel [format "hold_wns %.2f" [worst_slack -min]]
puts $channel [format "hold_tns %.2f" [total_negative_slack -min]]
puts $channel "swaps [dict size $vt3_swaps]"
puts $channel "undone $vt3_undone"
close $channel
