# ============================================================================
# eco6_tile.tcl : the tile's edits in its sixth ECO round (ECO_TCL)
# ============================================================================
# Sourced by eco.tcl inside the incremental route of the sixth round, which
# starts from the threshold-voltage step's database (8_vt2.odb) and times it
# on the extraction of its own routes, SS, TT and FF loaded. The data slew
# repair of the second and third rounds sizes a driver and times it again on
# the same wires; its net is then routed again and may come out longer. On
# R25e, u_engine2/kv_scale[3] read 366.0 ps at SS behind place8317, which the
# third round had sized to BUFx6f for 304.3 ps on the old wires, and a
# BUFx12f SL there reads 334.6 ps on R25e's wires (47.4 fF of wire): the net
# needs a repeater, not a larger driver.
#
# Here every net whose engine input pins see more than ECO6_PIN_SLEW_PS at
# any loaded corner gets a repeater (eco2_tile.tcl's eco2_repeater, a
# buffer of ECO2_REPEATER at the middle from its driver's pin to its far
# loads, which it takes). Nets driven by an engine's output or a port are
# listed and left alone. eco.tcl's hold batch follows at this round's
# margin.
# Sourced at eco.tcl's top level: names that eco.tcl keeps (places,
# locked, touched, before, separate) must not be set here.
source flow/eco2_tile.tcl

set eco6_limit $::env(ECO6_PIN_SLEW_PS)
# The worst slew over a net's engine input pins, every loaded corner (ps)
proc eco6_engine_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] ne "dat_engine"} {
      continue
    }
    set pin [eco2_pin $iterm]
    if {$pin eq ""} {
      error "eco6_tile: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      error "eco6_tile: no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $slew)}]
  }
  return $worst
}

set eco6_repeated 0
set eco6_stuck {}
set eco6_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set worst [eco6_engine_slew $net]
  if {$worst <= $eco6_limit} {
    continue
  }
  lappend eco6_nets [list [$net getName] $worst]
}
foreach entry $eco6_nets {
  lassign $entry name worst
  set net [$block findNet $name]
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq {} || [[[$driver getInst] getMaster] isBlock]} {
    lappend eco6_stuck [format "%s (%.1f ps, no standard-cell driver)" $name $worst]
    continue
  }
  set inst [$driver getInst]
  puts [format "eco6_tile: %s (%s) %.1f ps at engine pins: %s" [$inst getName] \
    [[$inst getMaster] getName] $worst [eco2_repeater $inst $driver]]
  incr eco6_repeated
}
foreach line $eco6_stuck {
  puts "eco6_tile: not repeated: $line"
}
puts "eco6_tile: [llength $eco6_nets] nets over $eco6_limit ps at engine input pins, $eco6_repeated repeaters"
if {[llength $eco6_stuck] > 0} {
  error "eco6_tile: [llength $eco6_stuck] nets over the limit have no standard-cell driver"
}

foreach line [corner_slacks] {
  puts "eco6_tile: after the edits $line"
}
