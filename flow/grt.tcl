# ============================================================================
# grt.tcl : global route, antenna and timing repair
# ============================================================================
source flow/setup.tcl
set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports
source flow/timing.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)
foreach {layer adjustment} $::env(LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The global router also blocks the top routing layer over a macro whose
# obstructions reach the layer below it, which shuts the tile's M7 over the
# engines. HEADROOM_LAYER, one above the top, is made the router's top with
# no capacity, so that M7 stays open and nothing is routed above it.
if {[info exists ::env(HEADROOM_LAYER)]} {
  set_routing_layers -signal M2-$::env(HEADROOM_LAYER) -clock M4-$::env(TOP_LAYER)
  set_global_routing_layer_adjustment $::env(HEADROOM_LAYER) 1.0
}

# ----------------------------------------------------------------------------
# Supply stacks on pin edges
# ----------------------------------------------------------------------------
# PDN_EDGE_MASTERS, where set, names blocks whose pin edges get the rail
# stacks cut above M3 (flow/pdn_edge.tcl).
if {[info exists ::env(PDN_EDGE_MASTERS)] && $::env(PDN_EDGE_MASTERS) ne ""} {
  source flow/pdn_edge.tcl
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# ALLOW_CONGESTION, a count of iterations, lets a congested level go on to
# detailed routing, which then shows where the overflow lands as violations.
set congestion_args {-congestion_iterations 100}
if {[info exists ::env(ALLOW_CONGESTION)] && $::env(ALLOW_CONGESTION)} {
  set congestion_args [list -congestion_iterations $::env(ALLOW_CONGESTION) -allow_congestion]
}
# GRT_ARGS adds router flags for a level. The tile's KV and clock nets that
# cross an engine were laid on M2 and M3 by the router's default layer
# assignment (160 to 260 um each, up to 500 ps of wire at SS, R11), with M5 to
# M7 at 3 to 6% of their capacity; -resistance_aware lifts long nets.
set grt_args [expr {[info exists ::env(GRT_ARGS)] ? $::env(GRT_ARGS) : {}}]
global_route {*}$congestion_args {*}$grt_args -congestion_report_file $reports/7_congestion.rpt -verbose
estimate_parasitics -global_routing
foreach line [corner_slacks] {
  puts "grt: before repair $line"
}

# ----------------------------------------------------------------------------
# Repair on the global routes
# ----------------------------------------------------------------------------
# GRT_REPAIR = 0 leaves a level unrepaired here. At the tile, repair on the
# global routes stopped in the incremental router (GRT-0228, an edge usage
# of 65535) at its first setup iteration.
# GRT_REPAIR = reroute repairs on the global routes' parasitics without the
# incremental router, legalizes, and routes every net again.
# GRT_HOLD_MARGIN, where set, replaces HOLD_MARGIN at this stage.
set hold_margin $::env(HOLD_MARGIN)
if {[info exists ::env(GRT_HOLD_MARGIN)] && $::env(GRT_HOLD_MARGIN) ne ""} {
  set hold_margin $::env(GRT_HOLD_MARGIN)
}
if {[info exists ::env(GRT_REPAIR)] && $::env(GRT_REPAIR) eq "reroute"} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  foreach line [corner_slacks] {
    puts "grt: after setup repair $line"
  }
  # Hold is repaired on the placement estimate: on the global routes every
  # hold buffer reran the router on the dirty nets (FastRoute from
  # est::EstimateParasitics::updateParasitics), and two attempts on R11's
  # tree left the first report line of 1,060 endpoints unchanged for about
  # 10 minutes. Hold paths are short; the ECO stage judges them again on
  # extracted wires.
  estimate_parasitics -placement
  if {[catch {repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_args]} message]} {
    puts "grt: NOTE hold repair stopped early: $message"
  }
  detailed_placement {*}$::legalize_args
  foreach line [corner_slacks] {
    puts "grt: after repair, placement estimate, before the second route $line"
  }
  grt::clear_route_guides
  global_route {*}$congestion_args {*}$grt_args -congestion_report_file $reports/7_congestion_reroute.rpt
  repair_antennas -iterations 5 -ratio_margin 20
} elseif {![info exists ::env(GRT_REPAIR)] || $::env(GRT_REPAIR)} {
  global_route -start_incremental
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_last_gasp
  if {[catch {repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_args]} message]} {
    puts "grt: NOTE hold repair stopped early: $message"
  }
  detailed_placement {*}$::legalize_args
  global_route -end_incremental {*}[lrange $congestion_args 2 end] \
    -congestion_report_file $reports/7_congestion_incremental.rpt
  repair_antennas -iterations 5 -ratio_margin 20
}
check_placement -verbose -report_file_name $reports/7_check_placement.rpt
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 \
  > $reports/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $reports/7_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/7_electrical.rpt
set summary [open $reports/7_grt_summary.rpt w]
foreach line [corner_slacks] {
  puts $summary $line
  puts "grt: $line"
}
puts $summary "instances [llength [$block getInsts]]"
close $summary

write_db $::env(OUT_DB)
