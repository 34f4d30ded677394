# ============================================================================
# eco4_tile.tcl : the tile's edits in its fourth ECO round (ECO_TCL)
# ============================================================================
# Sourced by eco.tcl inside the incremental route of the fourth round, which
# starts from the threshold-voltage step's database (8_vt.odb) and times it
# on the extraction of its own routes, SS, TT and FF loaded. Sign-off's
# partial run so-t15p on R23jF read two kinds of miss that the earlier
# rounds could not mend:
#
#   - Setup at SS in func and bist on three scan outputs (-29.7 ps on
#     scan_out[8]). Each is driven from an engine's last scan flop through a
#     chain of buffers to the south edge; from the upper engines the chain
#     runs along the horizontal channel, down the middle channel and east
#     along the south band, some 380 um, through 7 or 8 buffers that
#     placement and repair had put at uneven steps (wire11257 to place8896
#     on scan_out[8]: 176 um, 113.8 ps). A first trial that only added
#     repeaters on the long stretches took scan_out[6] from -33.2 to -25.7 ps
#     in the flow's reading: 13 buffers of about 22 ps each. Here, for each
#     scan output whose slack is under ECO4_SCAN_MARGIN_PS, the chain between
#     the cell that starts it (an engine's pin, or a tile register or a
#     buffer with other loads) and the port's own buffer is taken out and
#     laid again along the shortest L-shaped path, its vertical leg first:
#     from the upper engines and the north band that leg runs over the
#     engine below, where only M7 is free, so that the chain no longer
#     detours down the middle channel. A repeater stands at the start's pin
#     and one every ECO4_SPACING_UM where a cell may stand; the leg over the
#     engine has none. R24's tile chains 24 and 25, whose last flops lie in
#     the north band, read -65.8 and -201.2 ps at SS before this round.
#   - Static drop at the junction of the channels: 4.22% VDD and 4.61% VSS
#     (limit 2%) at clk_engines_lower, (144.2, 228.7) um, in the whole run
#     so-t16 on R23jF. The power grid stage cuts the horizontal channel's
#     rail stacks above M3 within the junction (flow/pdn_tile.tcl, for the
#     global route's overflow there), so that the rails in 60 um of the
#     channel draw their current along 18 nm M2 rails from stacks up to 32 um
#     away. Here the stacks come back on every ECO4_JUNCTION_EVERY-th strap
#     pair, counted from the pair nearest the middle channel's centre, on
#     the rails that pdn_tile.tcl cut, copied from the stack of a rail that
#     kept its own; the detailed route then clears the signal wires that
#     they cross. A first trial that also stacked the rail next to each
#     engine edge, which never had a stack, left 13 shorts and spacings at
#     the engines' pins there.
#   - Nine router violations that three rounds left in place: M6 and V6
#     shapes of nets that run down the middle channel, laid against the M6
#     and V6 blockages over the engines' edge strips (flow/floorplan_tile.py),
#     and one M3 spacing in the ring's corner. Routing those nets again from
#     their old guides (the second and third rounds) gave the router the same
#     problem. Here each of them is disconnected from one load and connected
#     again, which makes the incremental global route lay it anew, and while
#     this round routes, a guard of ECO4_GUARD_UM beside each strip, on M6 and
#     V6, keeps the new wires' pads off the strips' edges. The guards are
#     named in ECO4_GUARDS_OUT and removed from the routed database by
#     flow/eco4_unguard.tcl, so that the strips alone stay in the layout.
# Sourced at eco.tcl's top level: names that eco.tcl keeps (places,
# locked, touched, before) must not be set here.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan outputs: chains laid again
# ----------------------------------------------------------------------------
set eco4_spacing [expr {round($::env(ECO4_SPACING_UM) * $dbu)}]
set eco4_margin  $::env(ECO4_SCAN_MARGIN_PS)
set eco4_master  [[ord::get_db] findMaster $::env(ECO4_REPEATER)]
if {$eco4_master eq "NULL"} {
  error "eco4_tile: repeater master $::env(ECO4_REPEATER) not found"
}

# Boxes that a repeater may not stand in: engines and macros, grown by their
# halo
set eco4_keepout {}
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend eco4_keepout [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                             [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc eco4_clear {x y} {
  foreach box $::eco4_keepout {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}
# The centre of an instance terminal or port on a net
proc eco4_point {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
# A plain buffer: one input A, one output Y
proc eco4_is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}
# The net's single load terminal, or NULL where it has several
proc eco4_single_load {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads $bterm
  }
  if {[llength $loads] != 1} {
    return NULL
  }
  return [lindex $loads 0]
}
proc eco4_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc eco4_length {path} {
  set total 0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set total [expr {$total + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
  }
  return $total
}
# The point at distance D along a path
proc eco4_at {path d} {
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set leg [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    if {$d <= $leg || $b eq [lindex $path end]} {
      set f [expr {$leg > 0 ? min(1.0, double($d) / $leg) : 0.0}]
      return [list [expr {round([lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $f)}] \
                   [expr {round([lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $f)}]]
    }
    set d [expr {$d - $leg}]
  }
}
# Worst setup slack (ps) at a port over the loaded corners
proc eco4_port_slack {name} {
  set paths [sta::find_timing_paths -to [get_ports $name] -path_delay max -group_path_count 1 \
               -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    error "eco4_tile: no setup path to $name"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "eco4_tile: no setup slack at $name"
  }
  return $slack
}

set eco4_repeaters 0
set eco4_removed 0
set eco4_gone_nets {}
set eco4_index 0
set eco4_chains 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match "scan_out*" $name] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set slack [eco4_port_slack $name]
  if {$slack >= $eco4_margin} {
    continue
  }
  # The port's own buffer, then the chain of single-load buffers back to
  # the cell that starts it
  set port_buffer [[eco4_driver [$bterm getNet]] getInst]
  if {![eco4_is_buffer $port_buffer]} {
    puts "eco4_tile: $name is driven by [$port_buffer getName], not a buffer: left as it is"
    continue
  }
  set chain {}
  set input [$port_buffer findITerm A]
  while {1} {
    set net [$input getNet]
    set driver [eco4_driver $net]
    if {$driver eq "NULL" || [eco4_single_load $net] eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![eco4_is_buffer $inst]} {
      break
    }
    set chain [linsert $chain 0 $inst]
    set input [$inst findITerm A]
  }
  set source_pin [eco4_driver [$input getNet]]
  if {$source_pin eq "NULL"} {
    puts "eco4_tile: $name has no driver at the start of its chain: left as it is"
    continue
  }
  set source [$source_pin getInst]
  # The shortest path: an L from the start's pin to the port's buffer
  # whose corner is free, the vertical leg first, which runs over the engine
  # below on M7 where the chain came down the middle channel
  set a [eco4_point $source_pin]
  set b [eco4_point [$port_buffer findITerm A]]
  set path {}
  foreach corner [list [list [lindex $a 0] [lindex $b 1]] [list [lindex $b 0] [lindex $a 1]]] {
    if {[eco4_clear {*}$corner]} {
      set path [list $a $corner $b]
      break
    }
  }
  if {$path eq {}} {
    puts "eco4_tile: $name has no L-shaped path with a free corner: left as it is"
    continue
  }
  set length [eco4_length $path]
  # A repeater at the engine's pin, then one every spacing along the path
  # where a cell may stand; a step that falls in an engine or macro moves
  # on to the first free place beyond it
  set eco4_places {}
  set d [expr {round(2.0 * $dbu)}]
  set step [expr {round(1.0 * $dbu)}]
  while {$d < $length - $eco4_spacing / 4} {
    set point [eco4_at $path $d]
    if {[eco4_clear {*}$point]} {
      lappend eco4_places $point
      set d [expr {$d + $eco4_spacing}]
    } else {
      set d [expr {$d + $step}]
    }
  }
  puts [format "eco4_tile: %s %.1f ps, %d buffers from %s/%s, path %.1f um: %d repeaters at %s" $name $slack \
    [llength $chain] [$source getName] [[$source_pin getMTerm] getName] [expr {$length / double($dbu)}] \
    [llength $eco4_places] [join [lmap point $eco4_places {format "(%.1f %.1f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]}] " "]]
  if {[llength $chain] > 0} {
    # remove_buffers, inside the incremental global route, stopped with
    # GRT-0703 on the merged net, so each buffer is taken out here by hand:
    # its load moves to its input's net, then the cell and its output net go
    foreach inst $chain {
      set input_net [[$inst findITerm A] getNet]
      set output [$inst findITerm Y]
      set output_net [$output getNet]
      lappend eco4_gone_nets [$input_net getName] [$output_net getName]
      foreach iterm [$output_net getITerms] {
        if {$iterm ne $output} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      [$inst findITerm A] disconnect
      $output disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    }
    incr eco4_removed [llength $chain]
  }
  # Each repeater is inserted ahead of the one after it
  set load_pin "[$port_buffer getName]/A"
  foreach point [lreverse $eco4_places] {
    lassign $point x y
    incr eco4_index
    # insert_buffer appends a number to the names that it is given
    set buffer [insert_buffer -buffer_cell [$eco4_master getName] -load_pins [list $load_pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name eco4_repeater_$eco4_index -net_name net_eco4_repeater_$eco4_index]
    set buffer_name [get_full_name $buffer]
    set buffer_inst [$block findInst $buffer_name]
    lappend ::eco_nets [[[$buffer_inst findITerm A] getNet] getName] [[[$buffer_inst findITerm Y] getNet] getName]
    set load_pin $buffer_name/A
    incr eco4_repeaters
  }
  incr eco4_chains
}
puts "eco4_tile: $eco4_removed buffers removed and $eco4_repeaters repeaters placed on $eco4_chains scan output chains under $eco4_margin ps"

# ----------------------------------------------------------------------------
# Junction stacks
# ----------------------------------------------------------------------------
set junction_half [expr {round($::env(ECO4_JUNCTION_HALF_UM) * $dbu)}]
set every $::env(ECO4_JUNCTION_EVERY)
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dat_engine"} {
    lappend engines [$inst getBBox]
  }
}
if {[llength $engines] != 4} {
  error "eco4_tile: [llength $engines] engines found, 4 expected"
}
set lower_top  [tcl::mathfunc::min {*}[lmap box $engines {$box yMax}]]
set upper_foot [tcl::mathfunc::max {*}[lmap box $engines {$box yMin}]]
set centre [expr {([tcl::mathfunc::min {*}[lmap box $engines {$box xMax}]] \
                   + [tcl::mathfunc::max {*}[lmap box $engines {$box xMin}]]) / 2}]
set x_low  [expr {$centre - $junction_half}]
set x_high [expr {$centre + $junction_half}]
# The rails whose stacks pdn_tile.tcl cut: all but the two next to each
# engine edge, whose engine pins the stacks would block
set kept_rails [expr {round(0.81 * $dbu)}]
set y_low  [expr {$lower_top + $kept_rails}]
set y_high [expr {$upper_foot - $kept_rails}]
# Stack shapes, as pdn_tile.tcl cut them: vias from M3 to M6 and wires on M4
# to M6
proc eco4_via {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return $via
}
proc eco4_stack_shape {box} {
  if {[$box isVia]} {
    return [expr {[[[eco4_via $box] getBottomLayer] getName] in {M3 M4 M5 M6}}]
  }
  return [expr {[[$box getTechLayer] getName] in {M4 M5 M6}}]
}
set added 0
set columns {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  # M2-M3 vias of the channel's rails by strap column: x -> {y ...}, and
  # the stack shapes by column and rail: "x y" -> shapes
  set rails [dict create]
  set stacks [dict create]
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$cx < $x_low || $cx > $x_high || $cy < $lower_top || $cy > $upper_foot} {
        continue
      }
      if {[$box isVia] && [[[eco4_via $box] getBottomLayer] getName] eq "M2"} {
        dict lappend rails $cx $cy
      } elseif {[eco4_stack_shape $box]} {
        dict lappend stacks "$cx $cy" $box
      }
    }
  }
  # Strap columns, nearest the centre first; every EVERY-th one is stacked
  set xs [lsort -integer -unique [dict keys $rails]]
  set order [lsort -real -index 1 [lmap x $xs {list $x [expr {abs($x - $centre)}]}]]
  set nearest [lsearch -exact $xs [lindex $order 0 0]]
  foreach x $xs {
    if {([lsearch -exact $xs $x] - $nearest) % $every != 0} {
      continue
    }
    set ys [lsort -integer -unique [dict get $rails $x]]
    # The template: the stack of a rail in this column that kept its own
    set template {}
    foreach y $ys {
      if {[dict exists $stacks "$x $y"]} {
        set template [dict get $stacks "$x $y"]
        set template_y $y
        break
      }
    }
    if {$template eq {}} {
      error "eco4_tile: $net_name column at x [expr {double($x) / $dbu}] um has no stack to copy"
    }
    set column_added 0
    foreach y $ys {
      if {[dict exists $stacks "$x $y"] || $y < $y_low || $y > $y_high} {
        continue
      }
      set dy [expr {$y - $template_y}]
      foreach box $template {
        set type [$box getWireShapeType]
        if {[$box isVia]} {
          lassign [$box getViaXY] vx vy
          odb::dbSBox_create $swire [eco4_via $box] $vx [expr {$vy + $dy}] $type
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
            [$box xMax] [expr {[$box yMax] + $dy}] $type
        }
        incr added
      }
      incr column_added
    }
    lappend columns [format "%s x %.3f: %d rails" $net_name [expr {double($x) / $dbu}] $column_added]
  }
}
puts "eco4_tile: $added stack shapes copied in the channel junction, x [expr {double($x_low) / $dbu}] to [expr {double($x_high) / $dbu}] um: [join $columns {; }]"
if {$added == 0} {
  error "eco4_tile: no junction stack restored"
}

# ----------------------------------------------------------------------------
# Nets with router violations: laid anew beside guarded strips
# ----------------------------------------------------------------------------
set guard [expr {round($::env(ECO4_GUARD_UM) * $dbu)}]
set guards {}
set tech [[ord::get_db] getTech]
set strip_layers [list [$tech findLayer M6] [$tech findLayer V6]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne [lindex $strip_layers 0]} {
    continue
  }
  # The strips are the M6 blockages of floorplan_tile.py: full engine height,
  # under 1 um wide
  if {[$box xMax] - [$box xMin] >= $dbu} {
    continue
  }
  foreach layer $strip_layers {
    foreach side {low high} {
      if {$side eq "low"} {
        set x0 [expr {[$box xMin] - $guard}]
        set x1 [$box xMin]
      } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + $guard}]
      }
      odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
      lappend guards [list [$layer getName] $x0 [$box yMin] $x1 [$box yMax]]
    }
  }
}
set channel [open $::env(ECO4_GUARDS_OUT) w]
foreach entry $guards {
  puts $channel $entry
}
close $channel
puts "eco4_tile: [llength $guards] guard blockages of $::env(ECO4_GUARD_UM) um beside the engines' edge strips, listed in $::env(ECO4_GUARDS_OUT)"
if {[llength $guards] == 0} {
  error "eco4_tile: no edge strip found to guard"
}

if {[info exists ::env(ECO4_DRC_IN)] && $::env(ECO4_DRC_IN) ne ""} {
  set channel [open $::env(ECO4_DRC_IN)]
  set text [read $channel]
  close $channel
  set violations [regexp -all -line {^violation type:} $text]
  set names {}
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name in {VDD VSS} || $name in $names} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" && $name in $eco4_gone_nets} {
      puts "eco4_tile: $name of $::env(ECO4_DRC_IN) went with a scan output chain laid again"
      continue
    }
    if {$net eq "NULL"} {
      error "eco4_tile: net $name of $::env(ECO4_DRC_IN) not found"
    }
    # Disconnected and connected again, the net is laid anew by the
    # incremental global route, not only by the detailed router
    set load [eco4_single_load $net]
    if {$load eq "NULL" || [string match "*dbBTerm*" $load]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          set load $iterm
          break
        }
      }
    }
    if {$load eq "NULL" || [string match "*dbBTerm*" $load]} {
      error "eco4_tile: net $name has no load pin to reconnect"
    }
    $load disconnect
    $load connect $net
    lappend names $name
  }
  if {$violations > 0 && [llength $names] == 0} {
    error "eco4_tile: $violations violations in $::env(ECO4_DRC_IN) and no signal net read"
  }
  lappend ::eco_nets {*}$names
  puts "eco4_tile: $violations violations in $::env(ECO4_DRC_IN); [llength $names] signal nets laid anew: [join $names {, }]"
}

foreach line [corner_slacks] {
  puts "eco4_tile: after the edits $line"
}

# Hold batch: engine arcs early
source flow/engine_hold_derate.tcl
