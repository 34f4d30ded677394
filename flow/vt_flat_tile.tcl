# ============================================================================
# vt_flat_tile.tcl : setup repair of the routed tile on its flat timing
# ============================================================================
# The tile's last ECO step (stage tile-vt3), on the seventh round's routed
# database. The flow and sign-off time the tile through the engine's view,
# whose input checks are taken at a small input slew, so a path into an
# engine can read better there than in the assembled tile.
#
# Here the tile is extracted and assembled with the engine's netlist and
# parasitics in OpenSTA (scripts/flat_timing.tcl, one corner and mode a
# session), and flow/vt_flat_hook.tcl swaps the tile's data cells on setup
# paths under VT3_SETUP_MARGIN_PS at SS in func mode to their SL twins;
# sessions at the other corners and modes undo each swap through whose cell
# a hold path then holds less than VT3_HOLD_MARGIN_PS. The swaps left are
# made here, and each is undone where the tile's own timing through the
# engine's views, every corner loaded, reads hold through it under the
# margin. Then the clock cells of late port registers take their SL twins
# (flow/port_clock_vt.tcl). The twins have the outlines and pins of the
# cells they replace, so nothing is routed again.
source flow/setup.tcl
source flow/extract.tcl
set block [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

if {[info exists ::env(VT3_SPEF_OUT)]} {
  extract_routed $::env(VT3_SPEF_OUT)
  exit
}
set spef $reports/8_vt3.spef
file delete $spef
exec env VT3_SPEF_OUT=$spef $::env(VT3_OPENROAD) -exit flow/vt_flat_tile.tcl >@ stdout 2>@ stderr
if {![file exists $spef]} {
  error "vt_flat_tile: the extraction session wrote no $spef"
}

# The tile's netlist as the final stage writes it
set physical {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    lappend physical $name
  }
}
set netlist $reports/8_vt3.v
write_verilog -remove_cells [lsort -unique $physical] $netlist

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------
# The extraction serves every corner (one set of extraction rules); the
# engine's parasitics are its own, a file a corner.
proc vt3_session {mode corner phase swaps_in} {
  global reports netlist spef
  set name ${mode}_${corner}_$phase
  set engine_spefs {}
  foreach instance {u_engine0 u_engine1 u_engine2 u_engine3} {
    lappend engine_spefs $instance [string map [list @CORNER@ $corner] $::env(VT3_ENGINE_SPEF)]
  }
  set swaps_out $reports/8_vt3_swaps_$name.txt
  set slacks_out $reports/8_vt3_slacks_$name.txt
  file delete $swaps_out $slacks_out
  set log $reports/8_vt3_$name.log
  set code [catch {
    exec env FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_REPORT=$reports/8_vt3_$name.rpt \
      FLAT_SUMMARY=$reports/8_vt3_$name.txt FLAT_PATHS=3 FLAT_MACRO_LIBS=$::env(VT3_MACRO_LIBS) \
      FLAT_TILE_NETLIST=$netlist FLAT_ENGINE_NETLIST=$::env(VT3_ENGINE_NETLIST) \
      FLAT_TILE_SPEF=$spef FLAT_ENGINE_SPEFS=$engine_spefs FLAT_SDC=$::env(SDC) \
      FLAT_HOOK=flow/vt_flat_hook.tcl VT3_PHASE=$phase \
      VT3_SETUP_MARGIN_PS=$::env(VT3_SETUP_MARGIN_PS) VT3_HOLD_MARGIN_PS=$::env(VT3_HOLD_MARGIN_PS) \
      VT3_SWAPS_IN=$swaps_in VT3_SWAPS_OUT=$swaps_out VT3_SLACKS_OUT=$slacks_out \
      $::env(VT3_STA) -threads $::env(FLOW_THREADS) -no_splash -no_init -exit scripts/flat_timing.tcl \
      > $log 2>@1
  } message]
  if {$code != 0 || ![file exists $swaps_out] || ![file exists $slacks_out]} {
    error "vt_flat_tile: the $name session failed ($log): $message"
  }
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[string match Error* $line]} {
      close $channel
      error "vt_flat_tile: $line ($log)"
    }
    if {[string match vt_flat_hook:* $line]} {
      puts $line
    }
  }
  close $channel
  set channel [open $slacks_out]
  set slacks [read $channel]
  close $channel
  puts "vt_flat_tile: $name: [join [split [string trim $slacks] \n] {, }]"
  return [list $swaps_out $slacks]
}

# The sessions name their mode to the SDC as sign-off does.
unset -nocomplain ::env(DAT_MODE)
lassign [vt3_session func SS setup {}] swaps first_slacks
set sessions [list [list func SS setup $first_slacks]]
foreach {mode corner} {func FF bist FF shift FF shift SS bist SS func SS} {
  lassign [vt3_session $mode $corner hold $swaps] swaps slacks
  lappend sessions [list $mode $corner hold $slacks]
}

# ----------------------------------------------------------------------------
# The swaps, against the tile's own timing through the engine's views
# ----------------------------------------------------------------------------
set ::env(DAT_MODE) func
read_extracted $spef
set ::parasitics_ready 1
source flow/timing.tcl
read_extracted $spef
set hold_margin $::env(VT3_HOLD_MARGIN_PS)

proc vt3_view_hold {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set paths [sta::find_timing_paths -path_delay min -through $outputs]
  if {[llength $paths] == 0} {
    return 1e6
  }
  set slack [get_property [lindex $paths 0] slack]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

set before [corner_slacks]
set channel [open $swaps]
set listed [split [string trim [read $channel]] "\n"]
close $channel
set kept {}
set undone {}
foreach line $listed {
  if {$line eq ""} {
    continue
  }
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "vt_flat_tile: no instance $name"
  }
  set old_master [$inst getMaster]
  if {[$old_master getName] ne $old} {
    error "vt_flat_tile: $name is a [$old_master getName], not $old"
  }
  set twin [[ord::get_db] findMaster $new]
  if {$twin eq "NULL"} {
    error "vt_flat_tile: no master $new"
  }
  $inst swapMaster $twin
  set hold [vt3_view_hold $inst]
  if {$hold < $hold_margin} {
    $inst swapMaster $old_master
    lappend undone [format "%s %s: hold %.1f ps" $name $old $hold]
    puts [format "vt_flat_tile: %s back to %s: hold %.1f ps through the views" $name $old $hold]
    continue
  }
  lappend kept "$name $old $new"
  puts [format "vt_flat_tile: %s from %s to %s, hold %.1f ps through the views" $name $old $new $hold]
}
# The clock cells of port registers that arrive more than VT3_PORT_SKEW_PS
# after the registers' mean take their SL twins last
# (flow/port_clock_vt.tcl), each kept only where hold from its registers
# stays at the margin through the views; the flat sessions above ran
# without them.
source flow/port_clock_vt.tcl
set clock_swapped [port_clock_vt core_clk $::env(VT3_PORT_SKEW_PS) $::env(VT3_SETUP_MARGIN_PS) \
  $hold_margin $::env(VT3_PORT_LEVELS)]
set clock_report $::port_clock_vt_report
set after [corner_slacks]

set channel [open $reports/8_vt3_summary.rpt w]
puts $channel "flat sessions (scripts/flat_timing.tcl with flow/vt_flat_hook.tcl), after each session's swaps:"
foreach entry $sessions {
  lassign $entry mode corner phase slacks
  puts $channel [format "  %-5s %-2s %-5s %s" $mode $corner $phase [join [split [string trim $slacks] \n] {, }]]
}
foreach line $before {
  puts $channel "views before the data swaps $line"
}
foreach line $after {
  puts $channel "views after  $line"
  puts "vt_flat_tile: after $line"
}
foreach line $clock_report {
  puts $channel "port clock $line"
}
foreach entry $clock_swapped {
  lassign $entry name old new
  puts $channel "clock cell $name $old to $new"
}
puts $channel "cells swapped [llength $kept], undone through the views [llength $undone]"
foreach line $kept {
  puts $channel "swapped $line"
}
foreach line $undone {
  puts $channel "undone $line"
}
close $channel
write_db $::env(OUT_DB)
