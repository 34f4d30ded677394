# ============================================================================
# clock_rebalance.tcl : trunk delay chains set on extracted wires
# ============================================================================
# Sourced by eco_tile.tcl in the first ECO round, timed on the extraction of
# the routes. clock_balance.tcl sets each region's and engine row's delay
# chain on the placement estimate, which takes the trunk's long wires slower
# than the routes: R23jD's tree stage put the upper engines' pins at 376.7 ps
# and every other group was delayed to match, while R23jG's extraction read
# them at 307 to 312 ps at SS, and its groups' register means at 533 (upper
# engines), 576 (lower engines), 567 (north), 582 (south) and 605 ps
# (middle). Here each group's chain loses buffers from its root end, or
# gains them, until its mean comes within ECO_REBALANCE_TOLERANCE_PS of the
# target: the latest group's mean with its whole chain taken out.
#
# ECO_REBALANCE_ENGINE_SUMMARY  the engine tree check's summary (insertion)
# ECO_REBALANCE_BUFFER          the delay buffer that a chain gains
set block [ord::get_db_block]

proc rebalance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc rebalance_arrival {name} {
  set value [get_property [get_pins $name] arrival_max_rise]
  if {![string is double -strict $value] || $value > 1e6} {
    error "clock_rebalance: no clock arrival at $name"
  }
  return $value
}

proc rebalance_mean {values} {
  if {[llength $values] == 0} {
    error "clock_rebalance: mean of nothing"
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Registers below a net, through buffers and clock gates
proc rebalance_registers {net} {
  set registers {}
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
      if {[regexp {^(BUF|ICG)} $master]} {
        set below [rebalance_output_net $inst]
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

# Engines below a row's buffer, directly or behind a buffer of their own
proc rebalance_engines {driver} {
  set engines {}
  set nets [list [rebalance_output_net $driver]]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq "dat_engine"} {
        lappend engines [$inst getName]
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend nets [rebalance_output_net $inst]
      }
    }
  }
  return $engines
}

# Engine insertion
if {![file readable $::env(ECO_REBALANCE_ENGINE_SUMMARY)]} {
  error "clock_rebalance: no engine summary $::env(ECO_REBALANCE_ENGINE_SUMMARY)"
}
set rebalance_insertion ""
set channel [open $::env(ECO_REBALANCE_ENGINE_SUMMARY)]
foreach line [split [read $channel] "\n"] {
  if {[lindex $line 0] eq "core_clk.insertion"} {
    set rebalance_insertion [lindex $line 1]
  }
}
close $channel
if {![string is double -strict $rebalance_insertion]} {
  error "clock_rebalance: no core_clk.insertion in $::env(ECO_REBALANCE_ENGINE_SUMMARY)"
}

# Groups: root, chain prefix, and the mean of their registers
set groups {}
foreach name {south middle north} {
  dict set groups $name root clk_region_$name
  dict set groups $name prefix clk_delay_$name
}
foreach row {lower upper} {
  dict set groups engines_$row root clk_engines_$row
  dict set groups engines_$row prefix clk_delay_engines_$row
}
proc group_mean {group} {
  global block rebalance_insertion
  set root [$block findInst [dict get $group root]]
  if {$root eq "NULL"} {
    error "clock_rebalance: no [dict get $group root]"
  }
  if {[string match clk_engines_* [$root getName]]} {
    set engines [rebalance_engines $root]
    if {[llength $engines] != 2} {
      error "clock_rebalance: [llength $engines] engines below [$root getName]"
    }
    return [expr {[rebalance_mean [lmap engine $engines {rebalance_arrival $engine/clk}]] + $rebalance_insertion}]
  }
  set registers [rebalance_registers [rebalance_output_net $root]]
  return [rebalance_mean [lmap register $registers {rebalance_arrival $register/CLK}]]
}

# A chain's buffers in order from the trunk, each with its own delay (the
# arrival step to the next one's input, or to the root's)
proc group_chain {group} {
  global block
  set chain {}
  set index 0
  while {[set inst [$block findInst [dict get $group prefix]_$index]] ne "NULL"} {
    lappend chain $inst
    incr index
  }
  if {[llength $chain] == 0} {
    return [list {} {}]
  }
  set delays {}
  foreach inst $chain next [concat [lrange $chain 1 end] [list [$block findInst [dict get $group root]]]] {
    set step [expr {[rebalance_arrival [$next getName]/A] - [rebalance_arrival [$inst getName]/A]}]
    lappend delays $step
  }
  return [list $chain $delays]
}

set target -1e9
dict for {name group} $groups {
  set mean [group_mean $group]
  lassign [group_chain $group] chain delays
  set floor [expr {$mean - ([llength $delays] ? [tcl::mathop::+ {*}$delays] : 0.0)}]
  dict set groups $name mean $mean
  dict set groups $name floor $floor
  puts [format "clock_rebalance: %-13s mean %6.1f ps, %2d chain buffers, %6.1f ps without them" \
    $name $mean [llength $chain] $floor]
  set target [expr {max($target, $floor)}]
}
set tolerance $::env(ECO_REBALANCE_TOLERANCE_PS)
puts [format "clock_rebalance: target %.1f ps, tolerance %.1f ps" $target $tolerance]

# Buffers out from the root end while the mean stays above the target less
# the tolerance; buffers in ahead of the root while it lies below that
set delay_master [[ord::get_db] findMaster $::env(ECO_REBALANCE_BUFFER)]
if {$delay_master eq "NULL"} {
  error "clock_rebalance: no buffer $::env(ECO_REBALANCE_BUFFER)"
}
set rebalance_removed 0
set rebalance_added 0
dict for {name group} $groups {
  set root [$block findInst [dict get $group root]]
  set root_input [$root findITerm A]
  lassign [group_chain $group] chain delays
  set mean [dict get $group mean]
  set removed 0
  while {[llength $chain] > 0} {
    set step [lindex $delays end]
    if {$mean - $step < $target - $tolerance} {
      break
    }
    set last [lindex $chain end]
    set upstream [[$last findITerm A] getNet]
    set own [rebalance_output_net $last]
    $root_input disconnect
    $root_input connect $upstream
    lappend ::eco_nets [$upstream getName]
    odb::dbInst_destroy $last
    odb::dbNet_destroy $own
    set chain [lrange $chain 0 end-1]
    set delays [lrange $delays 0 end-1]
    set mean [expr {$mean - $step}]
    incr removed
  }
  # A chain that gains buffers takes them ahead of the root, 2.5 um apart
  # towards the core's middle row, by the mean step of the chain it had
  set added 0
  set unit [expr {[llength $delays] ? [rebalance_mean $delays] : 26.0}]
  while {$mean < $target - $tolerance && $added < 10} {
    set index [llength $chain]
    while {[$block findInst [dict get $group prefix]_$index] ne "NULL"} {
      incr index
    }
    set name_new [dict get $group prefix]_$index
    set upstream [$root_input getNet]
    set buffer [odb::dbInst_create $block $delay_master $name_new]
    set new_net [odb::dbNet_create $block ${name_new}_net]
    $new_net setSigType CLOCK
    lassign [$root getLocation] x y
    set core [$block getCoreArea]
    set towards [expr {$y < ([$core yMin] + [$core yMax]) / 2 ? 1 : -1}]
    set y [expr {$y + $towards * round(2.5 * ($added + 1) * [$block getDbUnitsPerMicron])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $new_net
    $root_input disconnect
    $root_input connect $new_net
    lappend ::eco_nets [$upstream getName] [$new_net getName]
    lappend chain $buffer
    set mean [expr {$mean + $unit}]
    incr added
  }
  puts [format "clock_rebalance: %-13s %2d buffers out, %2d in, mean %6.1f ps by the steps read" \
    $name $removed $added $mean]
  incr rebalance_removed $removed
  incr rebalance_added $added
}
puts "clock_rebalance: $rebalance_removed chain buffers out, $rebalance_added in"
