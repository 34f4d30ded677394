# ============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ============================================================================
# OpenROAD's scan_replace finds no scan equivalent in the kit's Liberty, so
# the flops are swapped and stitched here on the database. SDFH has only QN,
# so each flop inverts the chain.

set ::scan_twins {
  {^DFFHQNx([123])_(ASAP7_75t_\w+)$} {SDFHx\1_\2}
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Synchronizer stages keep their plain flops and stay off the chains, so that
# no chain ends on a synchronizer's first stage.
proc scan_swap {exclude} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set swapped 0
  set kept 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set twin {}
    foreach {pattern replacement} $::scan_twins {
      if {[regexp $pattern $master]} {
        set twin [regsub $pattern $master $replacement]
      }
    }
    if {$twin eq {}} {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      incr kept
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops, $kept synchronizer flops kept"
  return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# chains is a list of {index clock}. The scan flops of each clock are ordered
# in a serpentine over vertical strips, four strips a chain, and cut into as
# many equal runs as that clock has chains. Each run is turned so that it
# starts at the end nearer its scan_in pin.
proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_stitch {chains limit} {
  set block [ord::get_db_block]
  set failures {}

  set enable [$block findBTerm scan_en]
  set enable_net [$enable getNet]
  if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en]
    $enable connect $enable_net
  }

  set by_clock {}
  foreach {index clock} $chains {
    dict lappend by_clock $clock $index
  }

  set on_chain 0
  dict for {clock indices} $by_clock {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
      set inst [sta::sta_to_db_inst $cell]
      if {$inst ne "NULL" && [string match SDF* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set count [llength $flops]
    if {$count == 0} {
      lappend failures "no scan flop on clock $clock"
      continue
    }

    set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
    set left  [tcl::mathfunc::min {*}$xs]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $left + 1)}]
    set strips [expr {4 * [llength $indices]}]
    set keyed {}
    foreach inst $flops {
      lassign [$inst getLocation] x y
      set strip [expr {min($strips - 1, int(double($x - $left) * $strips / $width))}]
      set along [expr {$strip % 2 ? -$y : $y}]
      lappend keyed [list $strip $along $x $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
      lindex $item 3
    }]

    set runs [llength $indices]
    for {set run 0} {$run < $runs} {incr run} {
      set first [expr {$count * $run / $runs}]
      set last  [expr {$count * ($run + 1) / $runs - 1}]
      set members [lrange $ordered $first $last]
      set index [lindex $indices $run]
      set port_in  [$block findBTerm "scan_in\[$index\]"]
      set port_out [$block findBTerm "scan_out\[$index\]"]
      if {$port_in eq "NULL" || $port_out eq "NULL"} {
        lappend failures "no scan port pair for chain $index"
        continue
      }
      if {[llength $members] > $limit} {
        lappend failures "chain $index has [llength $members] flops, over $limit"
      }

      set pin [$port_in getBBox]
      lassign [[lindex $members 0] getLocation] x0 y0
      lassign [[lindex $members end] getLocation] x1 y1
      set near_first [expr {abs($x0 - [$pin xCenter]) + abs($y0 - [$pin yCenter])}]
      set near_last  [expr {abs($x1 - [$pin xCenter]) + abs($y1 - [$pin yCenter])}]
      if {$near_last < $near_first} {
        set members [lreverse $members]
      }

      set previous [$port_in getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$index"]
        $port_in connect $previous
      }
      foreach inst $members {
        [$inst findITerm SI] connect $previous
        [$inst findITerm SE] connect $enable_net
        set previous [scan_net $block [$inst findITerm QN] "scan_q_[$inst getName]"]
      }

      # The RTL ties each scan_out low. The tie cell goes once it drives
      # nothing else.
      set tied [$port_out getNet]
      $port_out disconnect
      $port_out connect $previous
      if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set sinks 0
        set drivers {}
        foreach iterm [$tied getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
          } else {
            incr sinks
          }
        }
        if {$sinks == 0} {
          foreach inst $drivers {
            if {[string match TIE* [[$inst getMaster] getName]]} {
              odb::dbInst_destroy $inst
            }
          }
          odb::dbNet_destroy $tied
        }
      }
      incr on_chain [llength $members]
      puts "scan: chain $index on $clock with [llength $members] flops"
    }
  }

  set total 0
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      incr total
    }
  }
  if {$on_chain != $total} {
    lappend failures "[expr {$total - $on_chain}] of $total scan flops are on no chain"
  }
  return $failures
}
