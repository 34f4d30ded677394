# ============================================================================
# eco5_tile.tcl : the tile's edits in its fifth ECO round (ECO_TCL)
# ============================================================================
# Sourced by eco.tcl inside the incremental route of the fifth round, which
# starts from the fourth round's routed database (8_eco4.odb) and reads that
# round's router violations (ECO5_DRC_IN). For every violation between a
# signal net and a supply:
# - where a pin of the signal net lies within 1 um of the violation, the
#   router reached the pin under a supply shape; the pin's cell moves
#   ECO5_NUDGE_UM along its row, away from the die's nearer side edge, and
#   eco.tcl legalizes it and routes its nets again;
# - where no pin of the net lies that near, the violation is on the net's
#   own wire; the net is laid anew: one load pin is disconnected and
#   connected again, so that the incremental global route gives the net new
#   guides, and the detailed router routes it from those.
# Any other violation has its signal nets routed again. A report without a
# violation leaves the round with hold batching and its route only; a
# report with text but no violation read stops the round.
# Sourced at eco.tcl's top level: names that eco.tcl keeps (places,
# locked, touched, before, separate) must not be set here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set eco5_nudge [expr {round($::env(ECO5_NUDGE_UM) * $dbu)}]
set eco5_die [$block getDieArea]

set eco5_channel [open $::env(ECO5_DRC_IN)]
set eco5_text [read $eco5_channel]
close $eco5_channel
set eco5_moved 0
set eco5_nets {}
set eco5_count 0
set eco5_anew {}
foreach {- eco5_sources x0 y0 x1 y1} [regexp -all -inline \
    {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $eco5_text] {
  incr eco5_count
  set eco5_signal {}
  set eco5_supply 0
  foreach {- eco5_name} [regexp -all -inline {net:(\S+)} $eco5_sources] {
    if {$eco5_name in {VDD VSS}} {
      set eco5_supply 1
    } else {
      lappend eco5_signal $eco5_name
    }
  }
  foreach eco5_name $eco5_signal {
    set eco5_net [$block findNet $eco5_name]
    if {$eco5_net eq "NULL"} {
      error "eco5_tile: net $eco5_name of $::env(ECO5_DRC_IN) not found"
    }
    if {$eco5_name ni $eco5_nets} {
      lappend eco5_nets $eco5_name
    }
    if {!$eco5_supply} {
      continue
    }
    # The pin of the net nearest the violation
    set cx [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
    set cy [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
    set eco5_best NULL
    set eco5_distance 0
    foreach iterm [$eco5_net getITerms] {
      set box [$iterm getBBox]
      set dx [expr {max([$box xMin] - $cx, 0, $cx - [$box xMax])}]
      set dy [expr {max([$box yMin] - $cy, 0, $cy - [$box yMax])}]
      if {$eco5_best eq "NULL" || $dx + $dy < $eco5_distance} {
        set eco5_best $iterm
        set eco5_distance [expr {$dx + $dy}]
      }
    }
    if {$eco5_best eq "NULL"} {
      error "eco5_tile: net $eco5_name has no pin"
    }
    if {$eco5_distance > $dbu} {
      # The violation is on the net's wire: lay the net anew from a load pin
      if {$eco5_name in $eco5_anew} {
        continue
      }
      set eco5_load NULL
      foreach iterm [$eco5_net getITerms] {
        if {[$iterm isInputSignal]} {
          set eco5_load $iterm
          break
        }
      }
      if {$eco5_load eq "NULL"} {
        error "eco5_tile: net $eco5_name has no load pin to reconnect"
      }
      $eco5_load disconnect
      $eco5_load connect $eco5_net
      lappend eco5_anew $eco5_name
      puts [format "eco5_tile: %s laid anew (violation at (%s, %s) um, nearest pin %.2f um away)" \
        $eco5_name $x0 $y0 [expr {$eco5_distance / double($dbu)}]]
      continue
    }
    set inst [$eco5_best getInst]
    lassign [$inst getLocation] ix iy
    set eco5_step [expr {$ix - [$eco5_die xMin] < [$eco5_die xMax] - $ix ? $eco5_nudge : -$eco5_nudge}]
    $inst setLocation [expr {$ix + $eco5_step}] $iy
    incr eco5_moved
    puts [format "eco5_tile: %s (pin %s of %s) moved %.2f um from (%.3f, %.3f) um" [$inst getName] \
      [[$eco5_best getMTerm] getName] $eco5_name [expr {$eco5_step / double($dbu)}] \
      [expr {$ix / double($dbu)}] [expr {$iy / double($dbu)}]]
  }
}
set eco5_listed [regexp -all -line {^violation type:} $eco5_text]
if {$eco5_count != $eco5_listed} {
  error "eco5_tile: $eco5_listed violations listed in $::env(ECO5_DRC_IN), $eco5_count read"
}
if {$eco5_count == 0 && [string trim $eco5_text] ne ""} {
  error "eco5_tile: no violation read from $::env(ECO5_DRC_IN), which is not empty"
}
lappend ::eco_nets {*}$eco5_nets
puts "eco5_tile: $eco5_count violations in $::env(ECO5_DRC_IN); $eco5_moved cells moved;\
[llength $eco5_anew] nets laid anew; [llength $eco5_nets] signal nets routed again: [join $eco5_nets {, }]"

# Hold batch: engine arcs early
source flow/engine_hold_derate.tcl
