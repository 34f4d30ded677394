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
