# ============================================================================
# clock_vt_probe.tcl : the tile's clock cells all at SL, for the tree check
# ============================================================================
# A probe, outside the flow and CI: reads INPUT_DB (a routed tile), swaps
# every L or R buffer, inverter and clock gate that drives a clock net to its
# SL twin (same outline and pins, so the routes stand), and writes OUT_DB.
# scripts/clock_tree.tcl then reads OUT_DB on sign-off's parasitics of the
# unswapped tile, for example
#   openroad -no_init -exit runs/probes/clock_vt_probe.tcl   (INPUT_DB, OUT_DB set)
#   make clock-tree-tile-SS TREE_TILE_DB=OUT_DB
# which tells how far threshold-voltage swaps alone can move the tree.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^((BUF|INV|ICG|HB).*)_ASAP7_75t_(L|R)$} $master -> base]} {
    continue
  }
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {!$clock} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    incr kept
    continue
  }
  $inst swapMaster $twin
  incr swapped
}
puts "clock_vt_probe: $swapped clock cells to SL, $kept without an SL twin"
if {$swapped == 0} {
  error "clock_vt_probe: no clock cell swapped"
}
write_db $::env(OUT_DB)
