# ============================================================================
# extract_unrouted.tcl : fault run of flow/extract.tcl
# ============================================================================
# The routed engine loses the wires of one loaded signal net; the extraction
# must then stop on a loaded driver without parasitics.
source flow/setup.tcl
set block [ord::get_db_block]
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set victim {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set victim $net
  break
}
if {$victim eq {}} {
  puts "fault: FAIL no routed signal net to strip"
  exit 1
}
odb::dbWire_destroy [$victim getWire]
puts "fault: wires of [$victim getName] removed"

source flow/extract.tcl
file mkdir [file dirname $::env(FAULT_SPEF)]
if {![catch {extract_routed $::env(FAULT_SPEF)} message]} {
  puts "fault: FAIL the extraction passed with [$victim getName] unrouted"
  exit 1
}
if {![string match "*drivers of loaded nets have no extracted parasitics*" $message]} {
  puts "fault: FAIL the extraction stopped for another reason: $message"
  exit 1
}
puts "fault: the extraction stopped as it must: $message"
