# ============================================================================
# eco5_cases_probe.tcl : the fifth ECO round's edits on made-up violations
# ============================================================================
# A probe, outside the flow and CI. With PROBE_DIR set, it reads the engine's
# routed database (build/dat_engine/8_route.odb), picks the first three
# two-pin signal nets whose pins lie over 20 um apart, and writes in
# PROBE_DIR three router reports: drc.rpt (a short of the first net to VSS
# at its pin, a spacing of the second to VDD midway between its pins, a
# short between the third and the first), empty.rpt (no violation) and
# bad.rpt (one violation line whose box cannot be read). With
# ECO5_DRC_IN and ECO5_NUDGE_UM set instead, it sources flow/eco5_tile.tcl on
# that database, as eco.tcl does, and prints the nets it hands back.
#   PROBE_DIR=D openroad -exit runs/probes/eco5_cases_probe.tcl
#   ECO5_NUDGE_UM=1.0 ECO5_DRC_IN=D/drc.rpt openroad -exit runs/probes/eco5_cases_probe.tcl
# At commit 936f728: drc.rpt moved the first net's pin cell 1 um, laid the
# second net anew (nearest pin 14.28 um away) and handed back all three
# nets; empty.rpt gave 0 violations and no edit; bad.rpt stopped the round
# ("1 violations listed ..., 0 read").
read_db build/dat_engine/8_route.odb
if {[info exists ::env(ECO5_DRC_IN)]} {
  set ::eco_nets {}
  source flow/eco5_tile.tcl
  puts "eco5_cases_probe: nets handed back: $::eco_nets"
  exit
}
set dir $::env(PROBE_DIR)
file mkdir $dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set picked {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set its [$net getITerms]
  if {[llength $its] != 2} continue
  set a [[lindex $its 0] getBBox]; set b [[lindex $its 1] getBBox]
  set d [expr {abs([$a xMin]-[$b xMin]) + abs([$a yMin]-[$b yMin])}]
  if {$d > 20*$dbu} { lappend picked [list $net $a $b]; if {[llength $picked] == 3} break }
}
proc um {v} { return [format %.4f [expr {$v / 1000.0}]] }
lassign [lindex $picked 0] n1 a1 b1
lassign [lindex $picked 1] n2 a2 b2
lassign [lindex $picked 2] n3 a3 b3
set f [open $dir/drc.rpt w]
# A: at a pin of n1, with VSS
puts $f "violation type: Short\n\tsrcs: net:VSS net:[$n1 getName] \n\tbbox = ([um [$a1 xMin]], [um [$a1 yMin]]) - ([um [$a1 xMax]], [um [$a1 yMax]]) on Layer M2"
# B: midway between the pins of n2, with VDD
set mx [expr {([$a2 xMin]+[$b2 xMin])/2}]; set my [expr {([$a2 yMin]+[$b2 yMin])/2}]
puts $f "violation type: MetSpc\n\tsrcs: net:[$n2 getName] net:VDD \n\tbbox = ([um $mx], [um $my]) - ([um [expr {$mx+50}]], [um [expr {$my+50}]]) on Layer M3"
# C: two signal nets
puts $f "violation type: Short\n\tsrcs: net:[$n3 getName] net:[$n1 getName] \n\tbbox = ([um $mx], [um $my]) - ([um [expr {$mx+50}]], [um [expr {$my+50}]]) on Layer M4"
close $f
set f [open $dir/bad.rpt w]; puts $f "violation type: Short\n\tsrcs: net:VSS\n\tbox = garbled"; close $f
close [open $dir/empty.rpt w]
puts "eco5_cases_probe: nets [$n1 getName] [$n2 getName] [$n3 getName]"
