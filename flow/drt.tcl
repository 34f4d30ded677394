# ============================================================================
# drt.tcl : decap and filler, detailed route
# ============================================================================
source flow/setup.tcl
set block   [ord::get_db_block]
set reports $::env(REPORT_DIR)
file mkdir $reports

set_routing_layers -signal M2-$::env(TOP_LAYER) -clock M4-$::env(TOP_LAYER)

# ROUTE_THREADS, where set, gives detailed routing a thread count of its own
# (the tile's route is most of its run and runs alone).
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} {
  set_thread_count $::env(ROUTE_THREADS)
}

# ----------------------------------------------------------------------------
# Decap and filler
# ----------------------------------------------------------------------------
# Placed before detailed routing, so that the router sees every row full.
filler_placement $::env(FILL_CELLS)
check_placement -verbose -report_file_name $reports/8_check_placement.rpt
global_connect

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# ROUTE_END_ITERATION bounds the router's time on a congested level.
set route_args {}
if {[info exists ::env(ROUTE_END_ITERATION)] && $::env(ROUTE_END_ITERATION) ne ""} {
  set route_args [list -droute_end_iter $::env(ROUTE_END_ITERATION)]
}
detailed_route -output_drc $reports/8_route_drc.rpt {*}$route_args \
  -save_guide_updates -verbose 1
check_antennas -report_file $reports/8_antenna.rpt

write_db $::env(OUT_DB)
