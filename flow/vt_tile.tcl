# ============================================================================
# vt_tile.tcl : setup repair by threshold-voltage swaps on the routed tile
# ============================================================================
# The last ECO step of the tile, after its routed ECO rounds. Sign-off's
# whole run so-t12 on R22's third round read one setup miss, -6.3 ps at SS
# from u_kv/engine_kv_valid[2] to u_regs.answer_data[4], a register to
# register path across the die through a chain of L- and R-flavour gates and
# buffers. A cell of the kit's L or R flavour is swapped to its SL twin,
# which has the same outline and pins, so the routes stay as they are and
# nothing is routed again; the final stage then writes the GDS anew.
#
# The routes are extracted in a session of its own (VT_SPEF_OUT), as in
# eco.tcl, and this session times them from that SPEF at SS, TT and FF. Every
# path whose slack is under VT_SETUP_MARGIN_PS and whose startpoint is a
# register (not a port: the flow times the scan inputs, which sign-off cuts
# in func and bist, at the core period) has its data cells swapped, up to
# three rounds, re-timed after each. Registers, clock gates, macros and
# cells on clock nets are left alone.
source flow/setup.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {[info exists ::env(VT_SPEF_OUT)]} {
  extract_routed $::env(VT_SPEF_OUT)
  exit
}
set spef $reports/8_vt.spef
file delete $spef
exec env VT_SPEF_OUT=$spef $::env(VT_OPENROAD) -exit flow/vt_tile.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "vt_tile: the extraction session wrote no $spef"
}
read_extracted $spef
set ::parasitics_ready 1
source flow/timing.tcl
read_extracted $spef

# Setup paths under the margin that start at a register, worst first:
# a list of {slack endpoint path}
proc vt_paths {margin} {
  set found {}
  foreach path [sta::find_timing_paths -path_delay max -group_path_count 10000000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    if {[get_property [get_property $path startpoint] is_port]} {
      continue
    }
    lappend found [list $slack [get_full_name [get_property $path endpoint]] $path]
  }
  return [lsort -real -index 0 $found]
}

proc vt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} {
    return {}
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $base]} {
    return {}
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  return [expr {$twin eq "NULL" ? {} : $twin}]
}

set margin $::env(VT_SETUP_MARGIN_PS)
set before [corner_slacks]
set first [vt_paths $margin]
foreach entry [lrange $first 0 9] {
  puts [format "vt_tile: before %.1f ps at %s" [lindex $entry 0] [lindex $entry 1]]
}
puts "vt_tile: [llength $first] register paths under $margin ps before"
set swapped {}
for {set round 1} {$round <= 3} {incr round} {
  set paths [vt_paths $margin]
  set count 0
  foreach entry $paths {
    foreach point [get_property [lindex $entry 2] points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || [dict exists $swapped [$inst getName]]} {
        continue
      }
      set clock 0
      foreach other [$inst getITerms] {
        if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} {
        continue
      }
      set old [[$inst getMaster] getName]
      set twin [vt_twin $old]
      if {$twin eq {}} {
        continue
      }
      $inst swapMaster $twin
      dict set swapped [$inst getName] [list $old [$twin getName]]
      puts "vt_tile: [$inst getName] from $old to [$twin getName]"
      incr count
    }
  }
  puts "vt_tile: round $round: [llength $paths] register paths under $margin ps, $count cells swapped"
  if {$count == 0} {
    break
  }
}
set last [vt_paths $margin]
foreach entry [lrange $last 0 9] {
  puts [format "vt_tile: after %.1f ps at %s" [lindex $entry 0] [lindex $entry 1]]
}
set after [corner_slacks]
set channel [open $reports/8_vt_summary.rpt w]
foreach line $before {
  puts $channel "before $line"
}
foreach line $after {
  puts $channel "after  $line"
  puts "vt_tile: after $line"
}
puts $channel "register paths under $margin ps: [llength $first] before, [llength $last] after"
if {[llength $first] > 0} {
  puts $channel [format "worst register path before %.1f ps at %s" {*}[lrange [lindex $first 0] 0 1]]
}
if {[llength $last] > 0} {
  puts $channel [format "worst register path after %.1f ps at %s" {*}[lrange [lindex $last 0] 0 1]]
}
puts $channel "cells swapped [dict size $swapped]"
dict for {name change} $swapped {
  puts $channel "swapped $name [join $change { to }]"
}
close $channel
write_db $::env(OUT_DB)
