# ============================================================================
# eco5_tile.tcl : the tile's edits in its fifth ECO round (ECO_TCL)
# ============================================================================
# Sourced by eco.tcl inside the incremental route of the fifth round, which
# starts from the fourth round's routed database (8_eco4.odb). The fourth
# round's route left one violation, which four rounds of routing had left in
# place: an M3 spacing of net10801, the ring's scan enable, to the VSS stack
# at (2.4, 14.0) um, where the router reaches the SE pin of
# u_ring.in_data[9] right under the stack's M3 pad. Routing the net again did
# not move its access. Here, for every violation between a signal net and a
# supply, the cell whose pin on that net lies nearest the violation is moved
# ECO5_NUDGE_UM along its row, away from the die's nearer side edge, and
# eco.tcl legalizes it and routes its nets again. Any other violation in
# ECO5_DRC_IN has its net routed again.
# Sourced at eco.tcl's top level: names that eco.tcl keeps (places,
# locked, touched, before) must not be set here.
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
    if {$eco5_best eq "NULL" || $eco5_distance > $dbu} {
      error "eco5_tile: no pin of $eco5_name within 1 um of the violation at ($x0, $y0)"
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
if {$eco5_count == 0} {
  error "eco5_tile: no violation read from $::env(ECO5_DRC_IN)"
}
lappend ::eco_nets {*}$eco5_nets
puts "eco5_tile: $eco5_count violations in $::env(ECO5_DRC_IN); $eco5_moved cells moved; [llength $eco5_nets] signal nets routed again: [join $eco5_nets {, }]"

# Hold batch: engine arcs early
source flow/engine_hold_derate.tcl
