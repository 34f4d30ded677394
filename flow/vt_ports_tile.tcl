# ============================================================================
# vt_ports_tile.tcl : setup repair on the routed tile in a sign-off mode
# ============================================================================
# A threshold-voltage step (stage tile-vt2) on the fifth ECO round's routed
# database. The threshold-voltage step ahead of the fourth round times the
# flow's own mode, which times the scan inputs at the core period, so it
# leaves every path from a port alone; the ECO rounds' hold batches give
# input paths their buffers, and those paths can miss setup in sign-off's
# modes.
#
# This step times the mode VT2_MODE (the SDC's DAT_MODE) on the routes'
# extraction at every corner loaded. First the clock cells of late port
# registers take their SL twins (flow/port_clock_vt.tcl). Then each setup
# path under VT2_SETUP_MARGIN_PS has its data cells swapped to their SL
# twins one at a time, the slowest stage first, until it meets the margin; a
# swap is undone where the path's endpoint then holds less than
# VT2_HOLD_MARGIN_PS at any corner. The twins have the outlines and pins of
# the cells they replace, so nothing is routed again. Registers, clock
# gates, macros and cells on clock nets are left alone by the data swaps.
source flow/setup.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {[info exists ::env(VT2_SPEF_OUT)]} {
  extract_routed $::env(VT2_SPEF_OUT)
  exit
}
set spef $reports/8_vt2.spef
file delete $spef
exec env VT2_SPEF_OUT=$spef $::env(VT2_OPENROAD) -exit flow/vt_ports_tile.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "vt_ports_tile: the extraction session wrote no $spef"
}
set ::env(DAT_MODE) $::env(VT2_MODE)
read_extracted $spef
set ::parasitics_ready 1
source flow/timing.tcl
read_extracted $spef

set setup_margin $::env(VT2_SETUP_MARGIN_PS)
set hold_margin  $::env(VT2_HOLD_MARGIN_PS)

# Setup paths under the margin, worst first: a list of {slack endpoint path}
proc vt2_paths {margin} {
  set found {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    lappend found [list $slack [get_full_name [get_property $path endpoint]] $path]
  }
  return [lsort -real -index 0 $found]
}

proc vt2_setup {endpoint} {
  set path [lindex [sta::find_timing_paths -path_delay max -to $endpoint] 0]
  return [get_property $path slack]
}

proc vt2_hold {endpoint} {
  set paths [sta::find_timing_paths -path_delay min -to $endpoint]
  if {[llength $paths] == 0} {
    return 1e6
  }
  set slack [get_property [lindex $paths 0] slack]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

proc vt2_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    return {}
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} {
    return {}
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? {} : $twin}]
}

# The path's swappable cells, slowest stage first: a list of {delay inst}
proc vt2_cells {path} {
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
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock 0
    foreach other [$inst getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock || [vt2_twin [[$inst getMaster] getName]] eq {}} {
      continue
    }
    lappend cells [list $delay $inst]
  }
  return [lsort -real -decreasing -index 0 $cells]
}

set before [corner_slacks]

# The clock cells of port registers that arrive more than VT2_PORT_SKEW_PS
# after the registers' mean take their SL twins first
# (flow/port_clock_vt.tcl), at most VT2_PORT_LEVELS cells up each one's
# clock path, so that the data paths below are timed with them.
source flow/port_clock_vt.tcl
set clock_swapped {}
foreach entry [port_clock_vt core_clk $::env(VT2_PORT_SKEW_PS) $setup_margin $hold_margin $::env(VT2_PORT_LEVELS)] {
  lassign $entry name old new
  lappend clock_swapped "$name $old to $new"
}
set clock_report $::port_clock_vt_report

set first [vt2_paths $setup_margin]
puts "vt_ports_tile: mode $::env(VT2_MODE), [llength $first] setup paths under $setup_margin ps"
set swapped {}
set undone 0
foreach entry $first {
  lassign $entry slack name path
  set endpoint [get_property $path endpoint]
  set now [vt2_setup $endpoint]
  puts [format "vt_ports_tile: %s %.1f ps" $name $now]
  foreach cell [vt2_cells $path] {
    if {$now >= $setup_margin} {
      break
    }
    set inst [lindex $cell 1]
    if {[dict exists $swapped [$inst getName]]} {
      continue
    }
    set old_master [$inst getMaster]
    set old [$old_master getName]
    set twin [vt2_twin $old]
    $inst swapMaster $twin
    set hold [vt2_hold $endpoint]
    if {$hold < $hold_margin} {
      $inst swapMaster $old_master
      puts [format "vt_ports_tile:   %s back to %s: hold %.1f ps" [$inst getName] $old $hold]
      incr undone
      continue
    }
    set now [vt2_setup $endpoint]
    dict set swapped [$inst getName] [list $old [$twin getName]]
    puts [format "vt_ports_tile:   %s from %s to %s: setup %.1f ps, hold %.1f ps" \
      [$inst getName] $old [$twin getName] $now $hold]
  }
}
set last [vt2_paths $setup_margin]
foreach entry [lrange $last 0 9] {
  puts [format "vt_ports_tile: after %.1f ps at %s" [lindex $entry 0] [lindex $entry 1]]
}
set after [corner_slacks]
set channel [open $reports/8_vt2_summary.rpt w]
puts $channel "mode $::env(VT2_MODE)"
foreach line $before {
  puts $channel "before $line"
}
foreach line $after {
  puts $channel "after  $line"
  puts "vt_ports_tile: after $line"
}
puts $channel "setup paths under $setup_margin ps: [llength $first] before, [llength $last] after"
foreach entry $last {
  puts $channel [format "left %.1f ps at %s" {*}[lrange $entry 0 1]]
}
foreach line $clock_report {
  puts $channel "port clock $line"
}
foreach line $clock_swapped {
  puts $channel "clock cell $line"
}
puts $channel "cells swapped [dict size $swapped], swaps undone for hold $undone"
dict for {name change} $swapped {
  puts $channel "swapped $name [join $change { to }]"
}
close $channel
write_db $::env(OUT_DB)
