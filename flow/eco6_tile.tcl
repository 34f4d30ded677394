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
# any loaded corner gets a repeater of ECO2_REPEATER, which takes its far
# loads: beside the engine that the net crosses where those loads are one
# engine's pins in the other row (eco6_repeater below), else at the middle
# from its driver's pin to those loads (eco2_tile.tcl's eco2_repeater). A
# net without a standard-cell driver stops the round. eco.tcl's hold batch
# follows at this round's margin.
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

# A net into the far row's engine pins: its far loads (those at least half
# as far from the driver's pin as the farthest, as eco2_repeater takes
# them) all lie on one engine's edge that faces the other row, and an
# engine of the driver's row spans their centre's x, with the driver in
# that engine's far half (or beyond it). The repeater then stands at that
# x, just outside that engine's far edge, so that its net runs straight
# over the engine on M7, the one layer that the engines leave free for a
# run across them, and does not run down the middle channel. On the
# first run of this round, repeaters at the middle of the Manhattan path
# stood in the channel, and the three nets into engine 2's kv_scale pins
# read 350.8 to 562.6 ps after the route (R25e: 282.6 to 366.0 ps). Any
# other net gets eco2_repeater's repeater at the middle.
set eco6_engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dat_engine"} {
    lappend eco6_engines $inst
  }
}
proc eco6_repeater {inst output} {
  global block eco6_engines dbu
  set net [$output getNet]
  set driver_box [$output getBBox]
  set dx [$driver_box xCenter]
  set dy [$driver_box yCenter]
  set all {}
  set farthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      set distance [expr {abs([$box xCenter] - $dx) + abs([$box yCenter] - $dy)}]
      lappend all [list $iterm [$box xCenter] [$box yCenter] $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  set loads {}
  set owners {}
  set xs {}
  set ys {}
  foreach entry $all {
    lassign $entry iterm x y distance
    if {$distance >= $farthest / 2.0} {
      lappend loads $iterm
      lappend xs $x
      lappend ys $y
      dict set owners [[$iterm getInst] getName] 1
    }
  }
  set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  # The engine between the driver and the loads whose outline spans cx
  set across NULL
  if {[dict size $owners] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq "dat_engine"} {
    foreach engine $eco6_engines {
      set box [$engine getBBox]
      if {$cx <= [$box xMin] || $cx >= [$box xMax]} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {($dy >= $middle && $cy <= [$box yMin]) || ($dy <= $middle && $cy >= [$box yMax])} {
        set across $engine
      }
    }
  }
  if {$across eq "NULL"} {
    return [eco2_repeater $inst $output]
  }
  set box [$across getBBox]
  set x $cx
  set y [expr {$cy <= [$box yMin] ? [$box yMax] + $dbu : [$box yMin] - 2 * $dbu}]
  set index 0
  while {[$block findInst eco2_repeater_$index] ne "NULL" || [$block findNet net_eco2_repeater_$index] ne "NULL"} {
    incr index
  }
  set master [[ord::get_db] findMaster $::env(ECO2_REPEATER)]
  if {$master eq "NULL"} {
    error "eco6_tile: no master $::env(ECO2_REPEATER)"
  }
  set buffer [odb::dbInst_create $block $master eco2_repeater_$index]
  set new_net [odb::dbNet_create $block net_eco2_repeater_$index]
  $new_net setSigType SIGNAL
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::eco_nets [$net getName] [$new_net getName]
  return [format "%s at (%.1f, %.1f) um beside %s takes %d of %d loads of %s" [$buffer getName] \
    [expr {$x / 1000.0}] [expr {$y / 1000.0}] [$across getName] [llength $loads] [llength $all] [$net getName]]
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
    [[$inst getMaster] getName] $worst [eco6_repeater $inst $driver]]
  incr eco6_repeated
}
foreach line $eco6_stuck {
  puts "eco6_tile: not repeated: $line"
}
puts "eco6_tile: [llength $eco6_nets] nets over $eco6_limit ps at engine input pins, $eco6_repeated repeaters"
if {[llength $eco6_stuck] > 0} {
  error "eco6_tile: [llength $eco6_stuck] nets over the limit have no standard-cell driver"
}

# ----------------------------------------------------------------------------
# Guards beside the engines' edge strips
# ----------------------------------------------------------------------------
# The repeaters' nets run down the middle channel, beside the M6 and V6
# blockages over the engines' edge strips (flow/floorplan_tile.py). Routed
# without guards, this round's first run left 11 shorts of M6 and V6 pads
# against those strips (net7955, net7961, net_eco2_repeater_84 and
# net_eco2_repeater_111 among them), the kind that the fourth round mends
# with guards (flow/eco4_tile.tcl). The same guards, ECO6_GUARD_UM wide on
# either side of each strip, stand while this round routes; they are listed
# in ECO6_GUARDS_OUT, and flow/eco4_unguard.tcl removes them from the routed
# database. They are laid here as the fourth round lays them; that round's
# script is left as it is, so that its stage's inputs stay unchanged.
set eco6_guard [expr {round($::env(ECO6_GUARD_UM) * $dbu)}]
set eco6_guards {}
set eco6_tech [[ord::get_db] getTech]
set eco6_strip_layers [list [$eco6_tech findLayer M6] [$eco6_tech findLayer V6]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne [lindex $eco6_strip_layers 0] || [$box xMax] - [$box xMin] >= $dbu} {
    continue
  }
  foreach layer $eco6_strip_layers {
    foreach {x0 x1} [list [expr {[$box xMin] - $eco6_guard}] [$box xMin] [$box xMax] [expr {[$box xMax] + $eco6_guard}]] {
      odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
      lappend eco6_guards [list [$layer getName] $x0 [$box yMin] $x1 [$box yMax]]
    }
  }
}
if {[llength $eco6_guards] == 0} {
  error "eco6_tile: no edge strip found to guard"
}
set channel [open $::env(ECO6_GUARDS_OUT) w]
foreach entry $eco6_guards {
  puts $channel $entry
}
close $channel
puts "eco6_tile: [llength $eco6_guards] guard blockages of $::env(ECO6_GUARD_UM) um beside the engines' edge strips, listed in $::env(ECO6_GUARDS_OUT)"

foreach line [corner_slacks] {
  puts "eco6_tile: after the edits $line"
}
