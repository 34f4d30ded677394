# ============================================================================
# hold_batch.tcl : hold buffers for every missing endpoint in one batch
# ============================================================================
# Sourced by eco.tcl. The resizer's hold repair re-times after each buffer,
# and during an incremental global route each re-timing reroutes the dirty
# nets (R11 trial: no second report line in 10 minutes of 1,952 endpoints).
# Here every endpoint under the margin gets a chain of hold buffers ahead of
# its pin, sized from its worst hold slack, and capped by the setup slack at
# the same pin; the design is re-timed once per round.
#
# HOLD_BATCH_CELL     the hold buffer
# HOLD_BATCH_STEP     hold delay credited per buffer at the fast corner, ps
# HOLD_BATCH_COST     setup delay charged per buffer at the slow corner, ps
# One buffer between a load pin and its net, placed on the load, made in
# OpenDB: insert_buffer stopped with a segmentation fault in
# odb::dbBlock::makeNewInstName on the tile (R11 trial).
proc hold_batch_buffer {iterm} {
  set block [ord::get_db_block]
  while {[$block findInst hold_eco_$::hold_batch_count] ne "NULL"
         || [$block findNet net_hold_eco_$::hold_batch_count] ne "NULL"} {
    incr ::hold_batch_count
  }
  set name hold_eco_$::hold_batch_count
  set buffer [odb::dbInst_create $block $::hold_batch_master $name]
  set net [odb::dbNet_create $block net_$name]
  $net setSigType SIGNAL
  set load [$iterm getInst]
  lappend ::hold_batch_loads [list [$load getName] [[$iterm getMTerm] getName]]
  $buffer setLocation {*}[$load getLocation]
  $buffer setPlacementStatus PLACED
  set old [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $old
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend ::eco_nets [$old getName] [$net getName]
}

proc hold_batch_round {round margin cell step cost} {
  set paths [sta::find_timing_paths -path_delay min -group_path_count 10000000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || $slack >= $margin} {
      continue
    }
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  set inserted 0
  set capped 0
  set skipped 0
  dict for {name slack} $worst {
    set pin [get_pins $name]
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup]} {
      set setup 1e6
    }
    set wanted [expr {int(ceil(($margin - $slack) / $step))}]
    set allowed [expr {int(floor(($setup - $::env(SETUP_MARGIN)) / $cost))}]
    set count [expr {min($wanted, $allowed)}]
    if {$count < $wanted} {
      incr capped
    }
    if {$count <= 0} {
      incr skipped
      continue
    }
    for {set i 0} {$i < $count} {incr i} {
      hold_batch_buffer [sta::sta_to_db_pin $pin]
      incr inserted
    }
  }
  puts "eco: hold round $round: [dict size $worst] endpoints under [format %.1f $margin] ps,\
$inserted buffers, $capped capped by setup, $skipped left alone"
  return $inserted
}

# With ::hold_batch_procs_only set, only the procedures are defined.
set ::hold_batch_master [[ord::get_db] findMaster $::env(HOLD_BATCH_CELL)]
if {$::hold_batch_master eq "NULL"} {
  error "hold_batch: no master $::env(HOLD_BATCH_CELL)"
}
set ::hold_batch_count 0
set ::hold_batch_loads {}
if {[info exists ::hold_batch_procs_only]} {
  return
}
set cell [get_lib_cells */$::env(HOLD_BATCH_CELL)]
if {[llength $cell] == 0} {
  error "hold_batch: no cell $::env(HOLD_BATCH_CELL)"
}
set cell [lindex $cell 0]
for {set round 1} {$round <= 3} {incr round} {
  if {[hold_batch_round $round $::env(HOLD_MARGIN) $cell $::env(HOLD_BATCH_STEP) \
        $::env(HOLD_BATCH_COST)] == 0} {
    break
  }
}
