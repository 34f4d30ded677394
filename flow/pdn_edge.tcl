# ============================================================================
# pdn_edge.tcl : supply via stacks on the rails along a block's pin edges
# ============================================================================
# Sourced by a stage with the database loaded. PDN_EDGE_MASTERS names the
# hardened blocks whose north and south edges carry signal pins on M5.
#
# The tile's core grid drops an M2-to-M7 via stack wherever a rail meets an
# M7 strap. Where the rail lies on an engine's pin edge, the stack's M5 pad
# (0.49 um wide) sits against the engine's M5 pins, and the router left 93
# violations there, every one between a signal and such a VSS pad (R11: 45
# spacing, 44 shorts, 4 end-of-line, at the four engines' pin edges).
#
# The rails concerned are the first outside each pin edge (0.09 to 0.18 um
# from it). On those rails the stack is cut above M3, and its M3 pad (or, in
# a grid with a cut pitch, its M2-to-M3 via's outline) is stretched to
# the same net's stack on the next rail away from the block (0.54 um on), so
# that the edge rail stays joined to the M7 strap through that stack.
set edge_masters $::env(PDN_EDGE_MASTERS)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set row   [expr {round(0.27 * $dbu)}]
set pitch [expr {round(0.54 * $dbu)}]

# Pin edges: {x_low x_high y direction}, direction +1 away from the block
# upward (its north edge) and -1 downward (its south edge)
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $edge_masters} {
    continue
  }
  set box [$inst getBBox]
  lappend edges [list [$box xMin] [$box xMax] [$box yMax] 1]
  lappend edges [list [$box xMin] [$box xMax] [$box yMin] -1]
}
if {[llength $edges] == 0} {
  error "pdn_edge: no instance of $edge_masters"
}

proc box_layer {box} {
  if {[$box isVia]} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
      set via [$box getBlockVia]
    }
    return [list via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  }
  return [list wire [[$box getTechLayer] getName]]
}

set removed 0
set bridged 0
set missing 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  # Centres of the net's stacks that continue above M3
  set centres {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [lindex [box_layer $box] 1] eq "M3"} {
        dict set centres "[expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}]" 1
      }
    }
  }
  foreach swire [$net getSWires] {
    # Shapes of the stacks on edge rails, by stack centre
    set doomed {}
    set pads {}
    foreach box [$swire getWires] {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach edge $edges {
        lassign $edge x_low x_high y direction
        # The first rail outside the edge: rows are 0.27 um high
        set offset [expr {($cy - $y) * $direction}]
        if {$cx < $x_low || $cx > $x_high || $offset <= 0 || $offset > $row} {
          continue
        }
        set kind [box_layer $box]
        if {[lindex $kind 0] eq "via"} {
          if {[lindex $kind 1] in {M3 M4 M5 M6}} {
            lappend doomed $box
          } elseif {[lindex $kind 1] eq "M2" && [lindex $kind 2] eq "M3"} {
            lappend pads [list $box $direction]
          }
        } elseif {[lindex $kind 1] in {M4 M5 M6}} {
          lappend doomed $box
        } elseif {[lindex $kind 1] eq "M3"} {
          lappend pads [list $box $direction]
        }
      }
    }
    foreach box $doomed {
      odb::dbSBox_destroy $box
      incr removed
    }
    # The M3 pad reaches the next rail's pad of the same stack column
    foreach entry $pads {
      lassign $entry box direction
      set x0 [$box xMin]
      set x1 [$box xMax]
      set y0 [$box yMin]
      set y1 [$box yMax]
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set next [expr {$cy + $direction * $pitch}]
      if {![dict exists $centres "$cx,$next"]} {
        incr missing
        continue
      }
      if {$direction > 0} {
        set y1 [expr {$y1 + $pitch}]
      } else {
        set y0 [expr {$y0 - $pitch}]
      }
      # A grid with a cut pitch has no M3 pad, only the M2-to-M3 via, which
      # stays; the bridge is drawn from its outline.
      if {![$box isVia]} {
        odb::dbSBox_destroy $box
      }
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer M3] $x0 $y0 $x1 $y1 STRIPE
      incr bridged
    }
  }
}
puts "pdn_edge: $removed stack shapes removed on pin-edge rails, $bridged M3 pads bridged to the next rail"
if {$bridged == 0 || $missing > 0} {
  error "pdn_edge: $missing edge stacks have no stack on the next rail of their net; $bridged bridged"
}
