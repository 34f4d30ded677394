# ============================================================================
# cts.tcl : clock tree, constraints again, setup and hold repair
# ============================================================================
source flow/setup.tcl
set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
set failures {}
file mkdir $reports

source flow/timing.tcl

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------
# Left on the clock nets, the tree builder puts the SRAMs and engines on a
# macro tree of their own, clocked well before the registers. Their clock
# pins come off before the tree is built and go back on afterwards.
# MACRO_CLOCK_KEEP names hardened blocks that stay on the tree, which
# balances them by the clock insertion delay that their Liberty views give.
# Hung on the root instead, the tile's engines spread over 210 ps.
set keep_masters [expr {[info exists ::env(MACRO_CLOCK_KEEP)] ? $::env(MACRO_CLOCK_KEEP) : {}}]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni $::env(MACRO_CLOCK_PINS) || [$iterm getNet] eq "NULL"} {
      continue
    }
    if {[[$inst getMaster] getName] in $keep_masters} {
      continue
    }
    lappend macro_clocks [list $iterm [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the clock nets"

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# TRUNK_PORT, where set, has the level's own trunk and region roots built
# first (flow/clock_trunk.tcl), and the builder fills only their nets.
set trunk_args {}
if {[info exists ::env(TRUNK_PORT)]} {
  source flow/clock_trunk.tcl
  set trunk_args [list -clk_nets $trunk_clk_nets]
}
set buffers $::env(CTS_BUFFERS)
clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers end] \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load \
  {*}[expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : {}}] {*}$trunk_args
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Macro clock pins back on the tree
# ----------------------------------------------------------------------------
# An SRAM goes on the leaf net nearest to it among those under its own clock
# net, so that it is clocked with the registers around it. ROOT_MACROS names
# the macros that go on the output of the root buffer instead, because a
# hardened block's own tree adds its insertion delay behind its pin.
proc clock_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set current [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF|ICG)} $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

# The output of the tree's first buffer, past any buffer that repair put on
# the port's net before the tree was built
proc tree_root {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set next {}
    foreach sink [$net getITerms] {
      set inst [$sink getInst]
      if {[$sink isOutputSignal] || ![regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set next [$out getNet]
        }
      }
      if {[string match clkbuf* [$inst getName]]} {
        return $next
      }
    }
    if {$next eq {}} {
      break
    }
    set net $next
  }
  return $net
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  return {0 0}
}

# MACRO_LEAF_BUFFER gives every SRAM clock pin a leaf net of its own, whose
# driver becomes that buffer. Each pin adds 25 fF, and two on one BUFx8 leaf
# drove 56 fF with 80 ps of slew at TT against the 60 ps limit.
set leaf_buffer {}
if {[info exists ::env(MACRO_LEAF_BUFFER)]} {
  set leaf_buffer [[ord::get_db] findMaster $::env(MACRO_LEAF_BUFFER)]
  if {$leaf_buffer eq "NULL"} {
    error "cts: no buffer $::env(MACRO_LEAF_BUFFER)"
  }
}
set taken {}

set root_macros [expr {[info exists ::env(ROOT_MACROS)] ? $::env(ROOT_MACROS) : {}}]
foreach entry $macro_clocks {
  lassign $entry iterm net_name
  set net  [$block findNet $net_name]
  set inst [$iterm getInst]
  set target $net
  set on_root 0
  foreach pattern $root_macros {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set on_root 1
    }
  }
  if {$on_root} {
    set target [tree_root $net]
  } else {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best {}
    foreach leaf [clock_leaves $net] {
      if {$leaf_buffer ne {} && [dict exists $taken [$leaf getName]]} {
        continue
      }
      lassign [net_driver_location $leaf] lx ly
      set distance [expr {abs($lx - $x) + abs($ly - $y)}]
      if {$best eq {} || $distance < $best} {
        set best $distance
        set target $leaf
      }
    }
  }
  $iterm connect $target
  puts "cts: [$inst getName]/[[$iterm getMTerm] getName] on [$target getName]"
  if {$leaf_buffer ne {} && !$on_root} {
    dict set taken [$target getName] 1
    foreach driver [$target getITerms] {
      if {[$driver isOutputSignal] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        [$driver getInst] swapMaster $leaf_buffer
        puts "cts: [[$driver getInst] getName] is now [$leaf_buffer getName]"
      }
    }
  }
}

if {[info exists ::env(TRUNK_PORT)]} {
  source flow/clock_balance.tcl
}

# ----------------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival, which exists only
# now, so the SDC is read again once the tree's wires are estimated. The
# second estimate times the SDC's output loads.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design -slew_margin 20 -cap_margin 20
detailed_placement {*}$::legalize_args
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
# HOLD_KEEP_SETUP keeps hold repair from breaking setup and caps its
# buffers lower. Where the tree's skew is large (the tile), hold repair
# alone would otherwise fill the rows with delay chains.
set hold_args [hold_repair_args]
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_MARGIN) {*}$hold_args} message]} {
  puts "cts: NOTE hold repair stopped early: $message"
}
detailed_placement {*}$::legalize_args
optimize_mirroring
check_placement -verbose -report_file_name $reports/6_check_placement.rpt
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_skew > $reports/6_clock_skew.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/6_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/6_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt

set summary [open $reports/6_cts_summary.rpt w]
foreach line [corner_slacks] {
  puts $summary $line
  puts "cts: $line"
}
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $::env(OUT_DB)
foreach failure $failures {
  puts "cts: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
