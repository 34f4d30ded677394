# ============================================================================
# eco_tile.tcl : the tile's own edits in the ECO stage (ECO_TCL)
# ============================================================================
# Sourced by eco.tcl inside the incremental route, before timing repair.
#
# Strong clock drivers beside the supply straps. Sign-off's static drop of
# R11 peaked at 19.5 mV on VDD and 23.7 mV on VSS (2.79% and 3.38% against
# 2%) at one cell, u_kv/wire12288, a BUFx12f clock buffer in the channel
# between the upper engines, 4.5 um from the nearest M7 strap; no other
# 10 um bin read over 8.7 mV. The rails between the straps are M1 and M2
# only, so a cell that switches every cycle with a large load drops the most
# far from a strap. Clock buffers and inverters of x12 and up that drive a
# clock net whose pins span ECO_SPAN_UM or more (half-perimeter), and whose
# distance to the middle of the nearest VDD and VSS strap pair exceeds
# ECO_STRAP_UM, move in x to that middle; legalization then
# puts them on a free site nearby. Their nets are rerouted by eco.tcl, which
# reroutes every net of a moved cell.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit [expr {round($::env(ECO_STRAP_UM) * $dbu)}]

# Nets whose pins span more than ECO_KEEP_LONG_UM (half-perimeter) keep their
# routes: no section here resizes or moves a cell on one. The ECO's
# incremental route laid such nets again on M2 and M3 around the engines (in
# R17, six nets of 167 to 180 um became 482 to 489 um, and the setup of their
# paths fell by up to 740 ps). The rule still stands with the stage's flags
# on the incremental routes: R18d resized 436 buffers for slew, long nets
# included, and rerouted 3,911 nets, and sign-off read -150.1 ps setup on 171
# endpoints (R18: -97.8 ps on 40), mostly in the output path.
proc net_span_um {net} {
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc on_long_net {inst} {
  if {![info exists ::env(ECO_KEEP_LONG_UM)] || $::env(ECO_KEEP_LONG_UM) eq ""} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[net_span_um $net] > $::env(ECO_KEEP_LONG_UM)} {
      return 1
    }
  }
  return 0
}

proc strap_centres {block net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box getDY] > 10 * [$box getDX]} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  return [lsort -integer -unique $centres]
}

proc nearest {value sorted} {
  set best {}
  foreach candidate $sorted {
    if {$best eq {} || abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

proc by_distance {x a b} {
  expr {abs($a - $x) < abs($b - $x) ? -1 : (abs($a - $x) > abs($b - $x) ? 1 : 0)}
}

set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc over_block {x0 y0 x1 y1} {
  foreach box $::blocks {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 1
    }
  }
  return 0
}

set vdd [strap_centres $block VDD]
set vss [strap_centres $block VSS]
if {[llength $vdd] == 0 || [llength $vss] == 0} {
  error "eco_tile: no M7 straps found ([llength $vdd] VDD, [llength $vss] VSS)"
}
# The straps come in VDD and VSS pairs; a pair's middle is where both are
# nearest.
set middles {}
foreach x $vdd {
  lappend middles [expr {($x + [nearest $x $vss]) / 2}]
}
set middles [lsort -integer -unique $middles]

# With ECO_STRAP_MOVES unset or false the moves are skipped: in R17 the
# incremental route took the moved middle-region root's net from 171 to
# 522 um, and its registers' clock arrived 220 ps late at FF.
if {[info exists ::env(ECO_STRAP_MOVES)] && [string is true -strict $::env(ECO_STRAP_MOVES)]} {
  set moved 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x(\d+)} $master -> kind drive] || $drive < 12} {
      continue
    }
    set output {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output [$iterm getNet]
      }
    }
    if {$output eq {} || [$output getSigType] ne "CLOCK"} {
      continue
    }
    # Only drivers of long clock wires: their charge per cycle dominates.
    set span [$output getTermBBox]
    if {[$span dx] + [$span dy] < $::env(ECO_SPAN_UM) * $dbu} {
      continue
    }
    incr checked
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle [nearest $x $middles]
    set distance [expr {abs($x - $middle)}]
    if {$distance <= $limit} {
      continue
    }
    # The nearest middle whose site lies outside every block
    set target {}
    foreach candidate [lsort -integer -command [list by_distance $x] $middles] {
      if {abs($candidate - $x) > 3 * $limit + [$box getDX]} {
        break
      }
      set left [expr {$candidate - [$box getDX] / 2}]
      if {![over_block $left [$box yMin] [expr {$left + [$box getDX]}] [$box yMax]]} {
        set target $left
        break
      }
    }
    if {$target eq {}} {
      puts "eco_tile: [$inst getName] left in place, no strap pair outside a block nearby"
      continue
    }
    lassign [$inst getLocation] old_x old_y
    $inst setLocation $target $old_y
    puts [format "eco_tile: %s (%s) from x %.3f to %.3f um, %.2f um from a strap pair" \
      [$inst getName] $master [expr {double($old_x) / $dbu}] [expr {double($target) / $dbu}] \
      [expr {double($distance) / $dbu}]]
    incr moved
  }
  puts "eco_tile: $moved of $checked strong drivers of long clock nets moved beside the M7 straps"
} else {
  puts "eco_tile: strong clock drivers left in place (ECO_STRAP_MOVES off)"
}

# ----------------------------------------------------------------------------
# Clock slew at the leaves
# ----------------------------------------------------------------------------
# Sign-off holds clock pins to 60 ps at TT. R16's tree broke it on 27 pins
# (72.0 ps at u_out/gen_intake[0].intake_data[42], whose leaf BUFx12 in the
# channel drove 12 registers spread over 33 by 55 um). The flow times SS and
# FF only, so a clock buffer whose loads see more than ECO_CLOCK_SLEW_PS at
# SS takes the next size of ECO_CLOCK_SIZES; with the variable empty the
# section is skipped. It runs ahead of the port registers' section, which
# then reads the arrivals that the new sizes give.
if {[info exists ::env(ECO_CLOCK_SLEW_PS)] && $::env(ECO_CLOCK_SLEW_PS) ne ""} {
  set sizes $::env(ECO_CLOCK_SIZES)
  set resized 0
  set worst_seen 0.0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set index [lsearch -exact $sizes $master]
    if {$index < 0} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
      continue
    }
    if {[on_long_net $inst]} {
      continue
    }
    set worst 0.0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        error "eco_tile: no slew at [get_full_name $pin]"
      }
      set worst [expr {max($worst, $slew)}]
    }
    set worst_seen [expr {max($worst_seen, $worst)}]
    if {$worst <= $::env(ECO_CLOCK_SLEW_PS)} {
      continue
    }
    if {$index + 1 >= [llength $sizes]} {
      puts [format "eco_tile: %s (%s) leaves %.1f ps at its loads, no larger size" \
        [$inst getName] $master $worst]
      continue
    }
    set bigger [lindex $sizes [expr {$index + 1}]]
    set new_master [[ord::get_db] findMaster $bigger]
    if {$new_master eq "NULL"} {
      error "eco_tile: no master $bigger"
    }
    $inst swapMaster $new_master
    lappend ::eco_nets [[$output getNet] getName] [[[$inst findITerm A] getNet] getName]
    puts [format "eco_tile: %s from %s to %s, %.1f ps at its loads" [$inst getName] $master $bigger $worst]
    incr resized
  }
  puts [format "eco_tile: %d clock buffers resized, worst load slew %.1f ps before" $resized $worst_seen]
}

# ----------------------------------------------------------------------------
# Trunk delay chains on the extracted wires
# ----------------------------------------------------------------------------
if {[info exists ::env(ECO_GATE_TOLERANCE_PS)] && $::env(ECO_GATE_TOLERANCE_PS) ne ""} {
  source flow/clock_gates_eco.tcl
}
if {[info exists ::env(ECO_REBALANCE_ENGINE_SUMMARY)] && $::env(ECO_REBALANCE_ENGINE_SUMMARY) ne ""} {
  source flow/clock_rebalance.tcl
}

# ----------------------------------------------------------------------------
# Port registers' clock arrival
# ----------------------------------------------------------------------------
# Sign-off holds the registers on port paths within 41.7 ps (5% of the
# period) of their mean clock arrival at every corner. On R11's routes they
# spread from -76.5 ps to +55 ps about the mean at SS, 196 of 976 over, the
# early ones nearly all output registers under u_out. The tree builder
# balanced them with the other sinks, not among themselves.
#
# Here the port registers of core_clk are found from the netlist's cones (every
# register that a data input reaches, every register that reaches a data
# output; the clock, test, reset and scan-enable ports left out), their
# arrival is read at the slow corner, and the registers that arrive more than ECO_PORT_EARLY_PS
# before the mean get one ECO_PORT_BUFFER between their leaf net and their
# clock pins, one buffer for each leaf net, placed at their centre. A late
# register's delay buffer comes out as described below; ECO_PORT_DELAY_PS is
# the delay credited to one such buffer.
#
# The cones are walked in flow/port_registers.tcl.
source flow/port_registers.tcl

set ::eco_removed {}
set clock_pins {}
foreach name [port_registers] {
  set pin [get_pins -quiet $name/CLK]
  if {$pin eq ""} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_full_name [lindex $clocks 0]] ne "core_clk"} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "eco_tile: no clock arrival at $name/CLK"
  }
  dict set clock_pins $name $arrival
}
if {[dict size $clock_pins] == 0} {
  error "eco_tile: no port register of core_clk found"
}
# Sign-off's bound is taken about the mean clock arrival at all the clock's
# registers, not at the port registers alone: its reference pin is the
# register nearest that mean (u_bist.done, 539.3 ps at SS in so-t7, where the
# port registers' own mean was about 501 ps and the landing buffer's input
# registers stood at 470 to 505 ps). R18's ECO took the port registers' mean
# and found only 11 of them early.
proc register_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "eco_tile: no clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "eco_tile: no register of $clock"
  }
  return [list [expr {$sum / $count}] $count]
}
proc port_spread {clock_pins mean} {
  set arrivals [lsort -real [dict values $clock_pins]]
  return [format "%d port registers of core_clk, clock arrival %.1f to %.1f ps against a mean of %.1f ps" \
    [dict size $clock_pins] [lindex $arrivals 0] [lindex $arrivals end] $mean]
}
lassign [register_mean core_clk] mean register_count
puts "eco_tile: [port_spread $clock_pins $mean] over $register_count registers"

# Late registers, more than ECO_PORT_EARLY_PS after the mean: a delay buffer
# that the tree builder put ahead of their clock gate or leaf (a delaybuf_*)
# is taken out, its loads joined to its input net, where no port
# register under it then falls more than ECO_PORT_EARLY_PS before the mean.
proc clock_path {iterm} {
  # Instances from the clock pin back towards the root, nearest first
  set path {}
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq {}} {
      break
    }
    lappend path $driver
    set input {}
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {A CLK}} {
        set input $pin
      }
    }
    if {$input eq {}} {
      break
    }
    set net [$input getNet]
  }
  return $path
}

set under {}
dict for {name arrival} $clock_pins {
  foreach inst [clock_path [sta::sta_to_db_pin [get_pins $name/CLK]]] {
    dict lappend under [$inst getName] $name
  }
}
# Arrivals as the removals so far leave them
set shifted $clock_pins
set removed 0
dict for {name arrival} $clock_pins {
  if {[dict get $shifted $name] <= $mean + $::env(ECO_PORT_EARLY_PS)} {
    continue
  }
  foreach inst [clock_path [sta::sta_to_db_pin [get_pins $name/CLK]]] {
    set inst_name [$inst getName]
    if {![string match delaybuf_* $inst_name] || [dict exists $::eco_removed $inst_name]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    set in_net  [[$inst findITerm A] getNet]
    set loads {}
    foreach it [$out_net getITerms] {
      if {[$it isInputSignal]} {
        lappend loads $it
      }
    }
    if {[llength $loads] == 0 || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    # Every port register under it stays within the early bound
    set ok 1
    foreach other [dict get $under $inst_name] {
      if {[dict get $shifted $other] - $::env(ECO_PORT_DELAY_PS) < $mean - $::env(ECO_PORT_EARLY_PS)} {
        set ok 0
      }
    }
    if {!$ok} {
      continue
    }
    foreach load $loads {
      $load disconnect
      $load connect $in_net
    }
    lappend ::eco_nets [$in_net getName]
    puts "eco_tile: $inst_name taken out ahead of [llength $loads] loads\
([llength [dict get $under $inst_name]] port registers under it)"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    dict set ::eco_removed $inst_name 1
    foreach other [dict get $under $inst_name] {
      dict set shifted $other [expr {[dict get $shifted $other] - $::env(ECO_PORT_DELAY_PS)}]
    }
    incr removed
    break
  }
}
puts "eco_tile: $removed delay buffers taken out ahead of late port registers"

# Early port registers behind one clock gate move together: up to
# ECO_PORT_GATE_MAX buffers (ECO_PORT_BUFFER, each about ECO_PORT_DELAY_PS at
# SS by the credit above) go one at a time ahead of the gate's clock pin, the
# arrivals read again after each, while the gate's earliest port register
# stands more than ECO_PORT_GATE_TARGET_PS before the mean and its latest
# stays within ECO_PORT_EARLY_PS after it. In so-t7 the landing buffer's 578
# input registers all sit behind u_kv/u_port_gate (470 to 505 ps at SS against
# 539.3), and the query's behind u_query.u_port_gate (484 to 518 ps).
proc gate_clock_pin {gate} {
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
      return $iterm
    }
  }
  error "eco_tile: clock gate [$gate getName] has no CLK pin"
}
set gate_buffers 0
if {[info exists ::env(ECO_PORT_GATE_MAX)] && $::env(ECO_PORT_GATE_MAX) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
  if {$gate_master eq "NULL"} {
    error "eco_tile: no master $::env(ECO_PORT_BUFFER)"
  }
  foreach gate [$block getInsts] {
    if {![regexp {^ICG} [[$gate getMaster] getName]] || ![dict exists $under [$gate getName]]} {
      continue
    }
    set names [lsort -unique [dict get $under [$gate getName]]]
    for {set step 0} {$step <= $::env(ECO_PORT_GATE_MAX)} {incr step} {
      set arrivals {}
      foreach name $names {
        lappend arrivals [get_property [get_pins $name/CLK] arrival_max_rise]
      }
      set arrivals [lsort -real $arrivals]
      set low [lindex $arrivals 0]
      set high [lindex $arrivals end]
      puts [format "eco_tile: %s, %d buffers ahead: %d port registers at %.1f to %.1f ps (mean %.1f)" \
        [$gate getName] $step [llength $names] $low $high $mean]
      if {$step == $::env(ECO_PORT_GATE_MAX) || $low >= $mean - $::env(ECO_PORT_GATE_TARGET_PS)} {
        break
      }
      if {$high + $::env(ECO_PORT_DELAY_PS) > $mean + $::env(ECO_PORT_EARLY_PS)} {
        puts "eco_tile: [$gate getName] left as it is: its latest port register would pass the bound"
        break
      }
      set clock_pin [gate_clock_pin $gate]
      set source [$clock_pin getNet]
      set name eco_gate_clk_$gate_buffers
      while {[$block findInst $name] ne "NULL" || [$block findNet net_$name] ne "NULL"} {
        incr gate_buffers
        set name eco_gate_clk_$gate_buffers
      }
      set buffer [odb::dbInst_create $block $gate_master $name]
      set net [odb::dbNet_create $block net_$name]
      $net setSigType CLOCK
      $buffer setLocation {*}[$gate getLocation]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $source
      [$buffer findITerm Y] connect $net
      $clock_pin disconnect
      $clock_pin connect $net
      lappend ::eco_nets [$source getName] [$net getName]
      incr gate_buffers
    }
  }
  # The arrivals and the mean as the gates' buffers leave them
  dict for {name arrival} $shifted {
    dict set shifted $name [get_property [get_pins $name/CLK] arrival_max_rise]
  }
  lassign [register_mean core_clk] mean register_count
  puts "eco_tile: $gate_buffers buffers ahead of clock gates; [port_spread $shifted $mean]"
}

# Early registers by the leaf net on their clock pin
set groups {}
dict for {name arrival} $shifted {
  if {$arrival >= $mean - $::env(ECO_PORT_EARLY_PS)} {
    continue
  }
  set iterm [sta::sta_to_db_pin [get_pins $name/CLK]]
  dict lappend groups [[$iterm getNet] getName] $iterm
}
set port_master [[ord::get_db] findMaster $::env(ECO_PORT_BUFFER)]
if {$port_master eq "NULL"} {
  error "eco_tile: no master $::env(ECO_PORT_BUFFER)"
}
set count 0
dict for {net_name iterms} $groups {
  set leaf [$block findNet $net_name]
  if {[info exists ::env(ECO_KEEP_LONG_UM)] && $::env(ECO_KEEP_LONG_UM) ne ""
      && [net_span_um $leaf] > $::env(ECO_KEEP_LONG_UM)} {
    puts [format "eco_tile: %s spans %.1f um, its %d early port registers left alone" \
      $net_name [net_span_um $leaf] [llength $iterms]]
    continue
  }
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sx $x
    incr sy $y
  }
  set name eco_port_clk_$count
  while {[$block findInst $name] ne "NULL" || [$block findNet net_$name] ne "NULL"} {
    incr count
    set name eco_port_clk_$count
  }
  set buffer [odb::dbInst_create $block $port_master $name]
  set net [odb::dbNet_create $block net_$name]
  $net setSigType CLOCK
  $buffer setLocation [expr {$sx / [llength $iterms]}] [expr {$sy / [llength $iterms]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lappend ::eco_nets $net_name [$net getName]
  puts "eco_tile: $name delays [llength $iterms] early port registers of $net_name"
  incr count
}
puts "eco_tile: [dict size $groups] leaf nets with early port registers, $count buffers"

# ----------------------------------------------------------------------------
# Data slew and setup by sizing
# ----------------------------------------------------------------------------
# In the ECO the timer reads the SPEF of the routes, and a net that this
# session makes has no parasitics until it is routed and extracted again. The
# R17 trial on R16's routes showed what that costs: repair_design put a
# BUFx2 on a 76.6 fF wire over an engine, and cloning left a BUFx4 on
# another, which read 765 ps of setup lost once extracted. Here no net is
# made: a buffer that drives a data net whose loads see more than
# ECO_DATA_SLEW_PS at SS takes the next drive of its kind (two rounds), and
# setup is repaired by sizing, threshold-voltage swaps and pin swaps only.
# With the variables empty the sections are skipped.
proc next_buffer {master} {
  set ladder {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} $master -> kind vt]} {
    return {}
  }
  set index [lsearch -exact $ladder $kind]
  while {$index >= 0 && $index + 1 < [llength $ladder]} {
    incr index
    set candidate [lindex $ladder $index]_ASAP7_75t_$vt
    if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
      return $candidate
    }
  }
  return {}
}

if {[info exists ::env(ECO_DATA_SLEW_PS)] && $::env(ECO_DATA_SLEW_PS) ne ""} {
  for {set round 1} {$round <= 2} {incr round} {
    set resized 0
    set stuck 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match BUFx* $master]} {
        continue
      }
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} {
        continue
      }
      if {[on_long_net $inst]} {
        continue
      }
      set worst 0.0
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          continue
        }
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slew]} {
          set worst [expr {max($worst, $slew)}]
        }
      }
      if {$worst <= $::env(ECO_DATA_SLEW_PS)} {
        continue
      }
      set bigger [next_buffer $master]
      if {$bigger eq {}} {
        incr stuck
        continue
      }
      $inst swapMaster [[ord::get_db] findMaster $bigger]
      lappend ::eco_nets [[$output getNet] getName] [[[$inst findITerm A] getNet] getName]
      puts [format "eco_tile: %s from %s to %s, %.1f ps at its loads" [$inst getName] $master $bigger $worst]
      incr resized
    }
    puts "eco_tile: data slew round $round: $resized buffers resized, $stuck at their largest size"
    if {$resized == 0} {
      break
    }
  }
}

if {[info exists ::env(ECO_SIZE_SETUP)] && [string is true -strict $::env(ECO_SIZE_SETUP)]} {
  set kept {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [on_long_net $inst]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  puts "eco_tile: [llength $kept] cells on long nets kept out of the setup repair"
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
  foreach line [corner_slacks] {
    puts "eco_tile: after setup repair by sizing $line"
  }
}

# Hold batch: engine arcs early
source flow/engine_hold_derate.tcl
