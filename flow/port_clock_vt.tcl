# ============================================================================
# port_clock_vt.tcl : clock buffers of late port registers to their SL twins
# ============================================================================
# Sourced by flow/vt_ports_tile.tcl (stage tile-vt2) and
# flow/vt_flat_tile.tcl (stage tile-vt3) in a session whose timing is set up
# on the routes' extraction, with the tree's clocks propagated and every
# corner of the stage loaded. The specification holds the registers on port
# paths to 5% of the period from the mean clock arrival of the clock's
# registers, at every corner (41.7 ps at core_clk). Routes laid beside the
# trunk in the later ECO rounds load it, and a branch's registers then come
# later than the rest.
#
# port_clock_vt CLOCK TARGET_PS SETUP_MARGIN_PS HOLD_MARGIN_PS LEVELS finds
# the registers of CLOCK on port paths (flow/port_registers.tcl) whose clock arrives more than
# TARGET_PS after the registers' mean at some corner (the mean and the
# registers' arrivals as the SDC's clock_arrival helper measures them, the
# reference of the port budgets). For the latest of them, the L or R buffers
# and inverters on its clock path, nearest first and at most LEVELS of them,
# take their SL twins one at a time; a swap stays where, at every corner,
# hold from the registers below the cell stays at HOLD_MARGIN_PS or more and
# setup into them at SETUP_MARGIN_PS or more (or no worse than before), and
# the port registers' total excess over the target (summed over registers
# and corners, early and late) fell. The twins have the outlines
# and pins of the cells they replace, so nothing is routed again. Registers
# that come too early are listed; a faster cell cannot bring them later.
# It returns the swaps kept as {instance old new} and sets
# ::port_clock_vt_report to the lines for the stage's summary.

namespace eval ::port_clock_vt {}
source flow/port_registers.tcl

# {register-instance {corner ps-from-mean}} of the clock's registers, and the
# corners' means in ps
proc ::port_clock_vt::offsets {clock} {
  if {[info commands ::clock_arrival::measure] eq ""} {
    error "port_clock_vt: the SDC loaded no clock_arrival helper"
  }
  lassign [::clock_arrival::measure $clock] name pins means
  if {[dict size $means] == 0} {
    error "port_clock_vt: no propagated clock arrival at the registers of $clock"
  }
  set found {}
  dict for {pin corners} $pins {
    set inst [get_full_name [$pin instance]]
    dict for {corner time} $corners {
      dict set found $inst $corner [expr {1e12 * ($time - [dict get $means $corner])}]
    }
  }
  return [list $found [dict map {corner mean} $means {expr {1e12 * $mean}}]]
}

# The port registers' total excess over the target: the sum, over registers
# and corners, of how far each lies beyond TARGET_PS from the mean
proc ::port_clock_vt::excess {offsets on_port target} {
  set total 0.0
  dict for {inst corners} $offsets {
    if {![dict exists $on_port $inst]} {
      continue
    }
    dict for {corner offset} $corners {
      set total [expr {$total + max(0.0, abs($offset) - $target)}]
    }
  }
  return $total
}

# The instances on a register's clock path, nearest first, up to a clock
# gate, a macro or the root
proc ::port_clock_vt::clock_path {inst_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "port_clock_vt: no instance $inst_name"
  }
  set clock_iterm NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isClocked]} {
      set clock_iterm $iterm
    }
  }
  if {$clock_iterm eq "NULL"} {
    error "port_clock_vt: $inst_name has no clock pin"
  }
  set path {}
  set net [$clock_iterm getNet]
  while {$net ne "NULL" && [llength $path] < 40} {
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|INV)} $master]} {
      break
    }
    lappend path $driver
    set input NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

# The registers that a clock cell reaches through buffers and inverters, as
# timing pins of their clock inputs
proc ::port_clock_vt::sinks {inst} {
  set sinks {}
  set front [list $inst]
  while {[llength $front] > 0} {
    set next {}
    foreach cell $front {
      foreach output [$cell getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set load [$iterm getInst]
          if {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
            lappend next $load
          } elseif {[$iterm isClocked]} {
            lappend sinks [$load getName]
          }
        }
      }
    }
    set front $next
  }
  return $sinks
}

# Worst slack over every loaded corner, in the SDC's unit (ps): hold from
# the registers, or setup into them
proc ::port_clock_vt::slack {registers delay} {
  set clocks {}
  set data {}
  foreach name $registers {
    foreach pin [get_pins -quiet $name/*] {
      if {[get_property $pin is_register_clock]} {
        lappend clocks $pin
      } elseif {[get_property $pin direction] eq "input"} {
        lappend data $pin
      }
    }
  }
  set paths {}
  if {$delay eq "min" && [llength $clocks] > 0} {
    set paths [sta::find_timing_paths -path_delay min -from $clocks]
  } elseif {$delay eq "max" && [llength $data] > 0} {
    set paths [sta::find_timing_paths -path_delay max -to $data]
  }
  if {[llength $paths] == 0} {
    return 1e6
  }
  set slack [get_property [lindex $paths 0] slack]
  return [expr {[string is double -strict $slack] ? $slack : 1e6}]
}

proc port_clock_vt {clock target setup_margin hold_margin levels} {
  set ::port_clock_vt_report {}
  set kept {}
  set tried {}
  set db [ord::get_db]
  set on_port {}
  foreach name [port_registers] {
    dict set on_port $name 1
  }
  if {[dict size $on_port] == 0} {
    error "port_clock_vt: no register on a port path found"
  }
  set done 0
  for {set round 0} {$round < 40} {incr round} {
    lassign [::port_clock_vt::offsets $clock] offsets means
    # Port registers beyond the target, the latest first
    set late {}
    set early {}
    dict for {inst corners} $offsets {
      set worst_late 0.0
      set worst_early 0.0
      dict for {corner offset} $corners {
        set worst_late [expr {max($worst_late, $offset)}]
        set worst_early [expr {min($worst_early, $offset)}]
      }
      if {![dict exists $on_port $inst]} {
        continue
      }
      if {$worst_late > $target} {
        lappend late [list $worst_late $inst]
      } elseif {-$worst_early > $target} {
        lappend early [list $worst_early $inst]
      }
    }
    set late [lsort -real -decreasing -index 0 $late]
    set excess [::port_clock_vt::excess $offsets $on_port $target]
    if {$round == 0} {
      lappend ::port_clock_vt_report [format "%d port registers; of %s, over %.1f ps from the mean, before: %d late, %d early" \
        [dict size $on_port] $clock $target [llength $late] [llength $early]]
    }
    # The first late register with a cell left to try
    set candidate {}
    foreach entry $late {
      lassign $entry offset inst_name
      set levels_seen 0
      foreach cell [::port_clock_vt::clock_path $inst_name] {
        if {$levels_seen >= $levels} {
          break
        }
        incr levels_seen
        set name [$cell getName]
        if {[dict exists $tried $name]} {
          continue
        }
        if {[regexp {^(.*)_ASAP7_75t_(L|R)$} [[$cell getMaster] getName] -> base]
            && [$db findMaster ${base}_ASAP7_75t_SL] ne "NULL"} {
          set candidate [list $offset $inst_name $cell $base]
          break
        }
      }
      if {$candidate ne {}} {
        break
      }
    }
    if {$candidate eq {}} {
      foreach entry $late {
        lappend ::port_clock_vt_report [format "late %.1f ps at %s, no L or R clock cell left within %d levels" \
          {*}$entry $levels]
      }
      set early [lsort -real -index 0 $early]
      foreach entry [lrange $early 0 19] {
        lappend ::port_clock_vt_report [format "early %.1f ps at %s, left" {*}$entry]
      }
      if {[llength $early] > 20} {
        lappend ::port_clock_vt_report "early: [expr {[llength $early] - 20}] more, left"
      }
      lappend ::port_clock_vt_report [format "after: %d late, %d early, excess %.1f ps" [llength $late] [llength $early] $excess]
      set done 1
      break
    }
    lassign $candidate offset inst_name cell base
    set name [$cell getName]
    dict set tried $name 1
    set old_master [$cell getMaster]
    set old [$old_master getName]
    set sinks [::port_clock_vt::sinks $cell]
    set hold_before [::port_clock_vt::slack $sinks min]
    set setup_before [::port_clock_vt::slack $sinks max]
    set twin [$db findMaster ${base}_ASAP7_75t_SL]
    $cell swapMaster $twin
    set hold [::port_clock_vt::slack $sinks min]
    set setup [::port_clock_vt::slack $sinks max]
    lassign [::port_clock_vt::offsets $clock] now
    set excess_now [::port_clock_vt::excess $now $on_port $target]
    set offset_now -1e6
    dict for {corner value} [dict get $now $inst_name] {
      set offset_now [expr {max($offset_now, $value)}]
    }
    set verdict kept
    if {$hold < $hold_margin && $hold < $hold_before} {
      set verdict "undone for hold"
    } elseif {$setup < $setup_margin && $setup < $setup_before} {
      set verdict "undone for setup"
    } elseif {$excess_now >= $excess - 0.05} {
      set verdict "undone, port registers' excess not less"
    }
    set line [format "%s %s to %s for %s (%.1f to %.1f ps late; excess %.1f to %.1f ps; %d registers, hold from them %.1f ps, setup into them %.1f ps): %s" \
      $name $old [$twin getName] $inst_name $offset $offset_now $excess $excess_now [llength $sinks] $hold $setup $verdict]
    puts "port_clock_vt: $line"
    lappend ::port_clock_vt_report $line
    if {$verdict ne "kept"} {
      $cell swapMaster $old_master
      continue
    }
    lappend kept [list $name $old [$twin getName]]
  }
  if {!$done} {
    lappend ::port_clock_vt_report "stopped after 40 cells tried"
  }
  return $kept
}
