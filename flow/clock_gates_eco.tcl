# ============================================================================
# clock_gates_eco.tcl : gated register groups set on extracted wires
# ============================================================================
# Sourced by eco_tile.tcl in the first ECO round, ahead of
# clock_rebalance.tcl, and by eco3_tile.tcl in the third, on the second
# round's extraction, for what the first round's estimate of its new wires
# left. clock_balance.tcl hangs each clock gate on the tree
# net that the placement estimate finds best, and the extraction then
# spreads the gated groups: on R23jG at SS the south region's plain
# registers sat at 560.3 ps and its gated groups from 558.4 to 658.0 ps
# (u_out/u_stored_gate, 256 registers), the middle region's from 577.9 to
# 629.5 ps, each group within a few ps of its own mean. Here a group that
# lies more than ECO_GATE_TOLERANCE_PS after its region's plain registers
# moves its gate up its clock path, to the net that best meets them; one
# that lies as far before takes delay buffers ahead of its gate. A move
# never takes more than the group's setup slack less ECO_GATE_SETUP_MARGIN_PS:
# an earlier group's registers capture earlier, a later one's launch later.
#
# ECO_GATE_PS_PER_UM   wire delay charged per um from the gate to its new net
# ECO_GATE_MAX_UM      farthest that a new net's driver may stand from the
#                      gate, since the wire to it loads the whole net
# ECO_GATE_STEP_PS     delay of one delay buffer at SS
# ECO_REBALANCE_BUFFER the delay buffer
set block [ord::get_db_block]
set gate_dbu [$block getDbUnitsPerMicron]

proc gate_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc gate_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    error "clock_gates_eco: no clock arrival at $name"
  }
  return $value
}

proc gate_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Worst setup slack over pins, 1e6 where none is timed
proc gate_worst_slack {pins} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Plain registers and first-level gates below a net, through buffers
proc gate_tree {net} {
  set plain {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set below [gate_output_net $inst]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } elseif {[regexp {^ICG} $master]} {
        lappend gates $inst
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend plain [$inst getName]
      }
    }
  }
  return [list $plain $gates]
}

# Registers below a gate, through buffers and further gates
proc gate_registers {gate} {
  set registers {}
  set nets [list [gate_output_net $gate]]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|ICG)} $master]} {
        set below [gate_output_net $inst]
        if {$below ne "NULL"} {
          lappend nets $below
        }
      } elseif {[regexp {^(DFF|SDF)} $master]} {
        lappend registers [$inst getName]
      }
    }
  }
  return $registers
}

# Buffers from a gate's clock pin up to and including the region root,
# nearest first
proc gate_ancestors {gate root} {
  set path {}
  set net [[$gate findITerm CLK] getNet]
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {} || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      break
    }
    lappend path $driver
    if {[$driver getName] eq [$root getName]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return $path
}

set gate_delay_master [[ord::get_db] findMaster $::env(ECO_REBALANCE_BUFFER)]
if {$gate_delay_master eq "NULL"} {
  error "clock_gates_eco: no buffer $::env(ECO_REBALANCE_BUFFER)"
}
set gate_tolerance $::env(ECO_GATE_TOLERANCE_PS)
set gate_margin $::env(ECO_GATE_SETUP_MARGIN_PS)
set gate_moved 0
set gate_delayed 0
set gate_index 0
foreach region {south middle north} {
  set root [$block findInst clk_region_$region]
  if {$root eq "NULL"} {
    error "clock_gates_eco: no clk_region_$region"
  }
  lassign [gate_tree [gate_output_net $root]] plain gates
  if {[llength $plain] == 0} {
    continue
  }
  set plain_mean [gate_mean [lmap register $plain {gate_arrival $register/CLK}]]
  puts [format "clock_gates_eco: region %s, %d plain registers at %.1f ps, %d gates" \
    $region [llength $plain] $plain_mean [llength $gates]]
  foreach gate $gates {
    set registers [gate_registers $gate]
    if {[llength $registers] == 0} {
      continue
    }
    set gate_name [$gate getName]
    set mean [gate_mean [lmap register $registers {gate_arrival $register/CLK}]]
    set clock_arrival [gate_arrival $gate_name/CLK]
    set own [expr {$mean - $clock_arrival}]
    set late [expr {$mean - $plain_mean}]
    if {abs($late) <= $gate_tolerance} {
      continue
    }
    if {$late > 0} {
      # Earlier: the capture slack at the group's data pins bounds the move
      set room [expr {[gate_worst_slack [lmap register $registers {get_pins $register/D}]] - $gate_margin}]
      lassign [$gate getLocation] gate_x gate_y
      set best {}
      foreach ancestor [lrange [gate_ancestors $gate $root] 1 end] {
        lassign [$ancestor getLocation] x y
        set distance [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($gate_dbu)}]
        if {$distance > $::env(ECO_GATE_MAX_UM)} {
          continue
        }
        set new_mean [expr {[gate_arrival [$ancestor getName]/Y] + $::env(ECO_GATE_PS_PER_UM) * $distance + $own}]
        set shift [expr {$mean - $new_mean}]
        if {$shift > $room} {
          continue
        }
        set miss [expr {abs($new_mean - $plain_mean)}]
        if {$best eq {} || $miss < [lindex $best 1]} {
          set best [list $ancestor $miss $new_mean $shift]
        }
      }
      if {$best eq {} || [lindex $best 1] >= abs($late) - $gate_tolerance / 2.0} {
        puts [format "clock_gates_eco: %-45s %6.1f ps late, left (setup room %.1f ps)" $gate_name $late $room]
        continue
      }
      lassign $best ancestor miss new_mean shift
      set clock_iterm [$gate findITerm CLK]
      set old_net [$clock_iterm getNet]
      set new_net [gate_output_net $ancestor]
      $clock_iterm disconnect
      $clock_iterm connect $new_net
      lappend ::eco_nets [$old_net getName] [$new_net getName]
      puts [format "clock_gates_eco: %-45s %6.1f ps late, onto %s, about %.1f ps earlier (setup room %.1f ps)" \
        $gate_name $late [$new_net getName] $shift $room]
      incr gate_moved
    } else {
      # Later: the launch slack at the group's outputs bounds the delay
      set outputs {}
      foreach register $registers {
        foreach name [list $register/QN $register/Q] {
          set pin [get_pins -quiet $name]
          if {[llength $pin] > 0} {
            lappend outputs $pin
          }
        }
      }
      set room [expr {[gate_worst_slack $outputs] - $gate_margin}]
      set step $::env(ECO_GATE_STEP_PS)
      set count [expr {min(int(round(-$late / $step)), int(floor($room / $step)), 6)}]
      if {$count <= 0} {
        puts [format "clock_gates_eco: %-45s %6.1f ps early, left (setup room %.1f ps)" $gate_name [expr {-$late}] $room]
        continue
      }
      set clock_iterm [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      for {set added 0} {$added < $count} {incr added} {
        while {[$block findInst clk_gate_delay_$gate_index] ne "NULL"} {
          incr gate_index
        }
        set name clk_gate_delay_$gate_index
        set upstream [$clock_iterm getNet]
        set buffer [odb::dbInst_create $block $gate_delay_master $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        $buffer setLocation $x [expr {$y + round(2.5 * ($added + 1) * $gate_dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $upstream
        [$buffer findITerm Y] connect $net
        $clock_iterm disconnect
        $clock_iterm connect $net
        lappend ::eco_nets [$upstream getName] [$net getName]
      }
      puts [format "clock_gates_eco: %-45s %6.1f ps early, %d delay buffers ahead (setup room %.1f ps)" \
        $gate_name [expr {-$late}] $count $room]
      incr gate_delayed
    }
  }
}
puts "clock_gates_eco: $gate_moved gates moved up, $gate_delayed gates delayed"
