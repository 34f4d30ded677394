# ============================================================================
# port_registers.tcl : the registers on the tile's port paths, from the netlist
# ============================================================================
# Sourced by flow/eco_tile.tcl (the first ECO round) and
# flow/port_clock_vt.tcl (the threshold-voltage steps). port_registers
# returns the names of every register that a data input reaches and every
# register that reaches a data output, through combinational cells; the
# clock, test, reset and scan-enable ports are left out.
#
# The cones are walked through the netlist in OpenDB. In the func mode the
# scan inputs and outputs are timed too, so the registers at the chains'
# ends are port registers as well; the search of R12 left the scan ports
# out and found 971 registers where sign-off counted 976, among them
# u_out/u_scale/zero_2, the early one. With scan_in and scan_out walked
# (scan_en is left out, since it reaches every scan flop) the walk finds the
# same 976 on R13's placement. The timer's get_fanin and get_fanout stopped
# with a segmentation fault on the tile. A walk stops at a flop, which it
# keeps, and at a clock gate or a macro, which it does not.
proc cone_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return skip
  }
  set name [$master getName]
  if {[regexp {^(DFF|SDF)} $name]} {
    return keep
  }
  if {[regexp {^ICG} $name]} {
    return skip
  }
  return walk
}

proc signal_iterm {iterm} {
  set type [[$iterm getMTerm] getSigType]
  return [expr {$type ne "POWER" && $type ne "GROUND"}]
}

proc port_registers {} {
  set block [ord::get_db_block]
  set registers {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|test_mode|scan_en)$} $name]} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set seen [dict create [$net getName] 1]
    set nets [list $net]
    while {[llength $nets] > 0} {
      set current [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      foreach iterm [$current getITerms] {
        if {![signal_iterm $iterm]} {
          continue
        }
        # Forward from an input: the loads; back from an output: the driver
        if {$input == [$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        switch [cone_stop $inst] {
          keep { dict set registers [$inst getName] 1 }
          skip { }
          walk {
            foreach next [$inst getITerms] {
              if {![signal_iterm $next] || [$next isOutputSignal] != $input} {
                continue
              }
              set next_net [$next getNet]
              if {$next_net eq "NULL" || [dict exists $seen [$next_net getName]]} {
                continue
              }
              dict set seen [$next_net getName] 1
              lappend nets $next_net
            }
          }
        }
      }
    }
  }
  return [dict keys $registers]
}
