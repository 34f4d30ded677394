# ============================================================================
# clock_trunk.tcl : tile clock trunk and region roots
# ============================================================================
# Sourced by cts.tcl ahead of the tree builder. The tile's registers lie in
# three bands (south, between the engine rows, north) and the clock enters
# at the middle of the south edge. A trunk of strong buffers climbs the
# channel between the engine columns, and each band gets a root buffer on
# it, whose net the tree builder then fills. The engines' clock pins, on
# their north edges, hang on buffers of their own beside the trunk, so that
# their arrival can be set to lead the registers by the engines' insertion.

set trunk_master  [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set region_master [[ord::get_db] findMaster $::env(TRUNK_REGION_BUFFER)]
if {$trunk_master eq "NULL" || $region_master eq "NULL"} {
  error "clock_trunk: no buffer $::env(TRUNK_BUFFER) or $::env(TRUNK_REGION_BUFFER)"
}
set scale [$block getDbUnitsPerMicron]

# Each engine's clock pin gets a buffer of its own beside it, where
# TRUNK_ENGINE_BUFFER is set: one row buffer at the trunk drove both pins of
# its row over about 70 um each, and R23jG's pins read 131 to 142 ps of
# slew at SS behind it.
set engine_master NULL
if {[info exists ::env(TRUNK_ENGINE_BUFFER)] && $::env(TRUNK_ENGINE_BUFFER) ne ""} {
  set engine_master [[ord::get_db] findMaster $::env(TRUNK_ENGINE_BUFFER)]
  if {$engine_master eq "NULL"} {
    error "clock_trunk: no buffer $::env(TRUNK_ENGINE_BUFFER)"
  }
}

# ----------------------------------------------------------------------------
# Clock port, engines and channel
# ----------------------------------------------------------------------------
set port [$block findBTerm $::env(TRUNK_PORT)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock_trunk: no clock port $::env(TRUNK_PORT)"
}
set root_net [$port getNet]
set port_box [$port getBBox]
set trunk_x [$port_box xCenter]

set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TRUNK_ENGINE)} {
    lappend engines $inst
  }
}
if {[llength $engines] != 4} {
  error "clock_trunk: expected 4 engines, found [llength $engines]"
}

# Engine rows by their lower edge, lowest first
set rows {}
foreach inst $engines {
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_keys [lsort -integer [dict keys $rows]]
if {[llength $row_keys] != 2} {
  error "clock_trunk: expected two engine rows"
}
set lower_row [dict get $rows [lindex $row_keys 0]]
set upper_row [dict get $rows [lindex $row_keys 1]]
set lower_bottom [[[lindex $lower_row 0] getBBox] yMin]
set lower_top    [[[lindex $lower_row 0] getBBox] yMax]
set upper_bottom [[[lindex $upper_row 0] getBBox] yMin]
set upper_top    [[[lindex $upper_row 0] getBBox] yMax]
set die_top      [[$block getDieArea] yMax]

# Region roots in the vertical channel: south band, the channel between the
# engine rows, north band
set middle_y [expr {($lower_top + $upper_bottom) / 2}]
set regions [list \
  south  [expr {$lower_bottom / 2}] \
  middle $middle_y \
  north  [expr {($upper_top + $die_top) / 2}]]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Each gate on the port's net moves to the middle of the registers it drives
# and takes a stronger twin. Placed by the enable logic, a gate stood up to
# 75 um from its registers, and its x1 output took 110 ps to reach the
# subtree's first buffer.
set gate_master_pattern $::env(TRUNK_GATE_PATTERN)
set moved 0
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {![string match $gate_master_pattern [$master getName]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set count 0
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach sink [[$output getNet] getITerms] {
      if {[$sink isOutputSignal]} {
        continue
      }
      set box [$sink getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set twin [[ord::get_db] findMaster [string map [list $::env(TRUNK_GATE_FROM) $::env(TRUNK_GATE_TO)] [$master getName]]]
  if {$twin eq "NULL"} {
    error "clock_trunk: no stronger twin of [$master getName]"
  }
  $inst swapMaster $twin
  $inst setLocation [expr {$sum_x / $count - [$twin getWidth] / 2}] [expr {$sum_y / $count}]
  incr moved
}
detailed_placement {*}$::legalize_args
puts "clock_trunk: $moved clock gates moved to their registers"

# ----------------------------------------------------------------------------
# Sinks by region
# ----------------------------------------------------------------------------
# Every sink on the port's net goes to the region root nearest to it in y,
# except the engines, which go to the buffer of their row.
set sinks {}
set engine_pins {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::env(TRUNK_ENGINE)} {
    set row [expr {[lsearch -exact $lower_row $inst] >= 0 ? "lower" : "upper"}]
    dict lappend engine_pins $row $iterm
    continue
  }
  set y [[$iterm getBBox] yCenter]
  set best {}
  set best_distance {}
  foreach {name region_y} $regions {
    set distance [expr {abs($y - $region_y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  dict lappend sinks $best $iterm
}

# ----------------------------------------------------------------------------
# Buffers and nets
# ----------------------------------------------------------------------------
proc output_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "clock_trunk: [$inst getName] drives nothing"
}

proc trunk_buffer {name master x y input_net} {
  global block
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

# Trunk stages evenly spaced, at most TRUNK_STEP_UM apart, from the port to
# each tap
set step [expr {int($::env(TRUNK_STEP_UM) * $scale)}]
set stops [list [dict get $regions south] [dict get $regions middle] \
  [expr {$upper_top + int(2 * $scale)}] [dict get $regions north]]
set net $root_net
set y [$port_box yMax]
set stage 0
set taps {}
foreach stop $stops {
  set segments [expr {max(1, int(ceil(double($stop - $y) / $step)))}]
  set start $y
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set y [expr {$start + ($stop - $start) * $segment / $segments}]
    set net [trunk_buffer clk_trunk_$stage $trunk_master $trunk_x $y $net]
    incr stage
  }
  lappend taps $net
}
lassign $taps south_tap middle_tap upper_tap north_tap

set trunk_clk_nets {}
foreach {name tap} [list south $south_tap middle $middle_tap north $north_tap] {
  set region_net [trunk_buffer clk_region_$name $region_master $trunk_x \
    [dict get $regions $name] $tap]
  foreach iterm [dict get $sinks $name] {
    $iterm disconnect
    $iterm connect $region_net
  }
  lappend trunk_clk_nets [$region_net getName]
  puts "clock_trunk: region $name [llength [dict get $sinks $name]] sinks on [$region_net getName]"
}

foreach {row tap y} [list lower $middle_tap [expr {$lower_top + int(2 * $scale)}] \
                          upper $upper_tap [expr {$upper_top + int(2 * $scale)}]] {
  set engine_net [trunk_buffer clk_engines_$row $region_master $trunk_x $y $tap]
  foreach iterm [dict get $engine_pins $row] {
    $iterm disconnect
    if {$engine_master eq "NULL"} {
      $iterm connect $engine_net
      continue
    }
    set pin_x [[$iterm getBBox] xCenter]
    set pin_net [trunk_buffer clk_engine_[[$iterm getInst] getName] $engine_master $pin_x $y $engine_net]
    $iterm connect $pin_net
  }
  puts "clock_trunk: [llength [dict get $engine_pins $row]] engine clock pins on [$engine_net getName]\
[expr {$engine_master eq "NULL" ? "" : ", each behind a buffer of its own at the pin"}]"
}
# The builder fills the regions and each gate's own net. It times a gate as
# a plain sink, which clock_balance.tcl then sets right. Its -clk_nets finds
# no net whose name holds an escaped bracket, so such nets carry a plain
# name until the tree is built.
set trunk_renamed {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match $gate_master_pattern $master_name] && ![string match $::env(TRUNK_GATE_TO)* $master_name]} {
    continue
  }
  set gated [output_net_of $inst]
  set name [$gated getName]
  if {[string first "\\" $name] >= 0} {
    set plain [string map [list "\\\[" _ "\\\]" _] $name]
    $gated rename $plain
    dict set trunk_renamed $plain $name
    set name $plain
  }
  lappend trunk_clk_nets $name
}

# The other clocks' trees are built as before
foreach name $::env(TRUNK_OTHER_PORTS) {
  set other [$block findBTerm $name]
  if {$other eq "NULL" || [$other getNet] eq "NULL"} {
    error "clock_trunk: no clock port $name"
  }
  lappend trunk_clk_nets [[$other getNet] getName]
}
puts "clock_trunk: $stage trunk buffers at x [expr {$trunk_x / double($scale)}] um"
