# ============================================================================
# port_clock_probe.tcl : flow/port_clock_vt.tcl on a routed block
# ============================================================================
# A probe, outside the flow and CI: reads INPUT_DB (a routed level), extracts
# it to PROBE_SPEF (kept if it exists), times it with the level's SDC at
# every corner in CORNERS, and runs port_clock_vt core_clk PROBE_TARGET 5
# PROBE_HOLD 2 without writing the database. For the engine at commit
# 936f728:
#   DESIGN=dat_engine FLOW_THREADS=4 CORNER=SS CORNERS="SS TT FF" MACRO_LEFS= \
#   MACRO_LIBS="build/kit/fakeram_256x128.lib build/kit/fakeregfile_64x64.lib" \
#   TYPICAL_ONLY="fakeram_256x128 fakeregfile_64x64" INPUT_DB=build/dat_engine/8_route.odb \
#   SDC=constraints/dat_engine.sdc CLOCK_TREE_BUILT=1 PROBE_SPEF=/tmp/engine.spef \
#   PROBE_TARGET=3 PROBE_HOLD=0 openroad -exit runs/probes/port_clock_probe.tcl
# read 388 port registers, 6 late and 9 early by more than 3 ps; it kept 6 of
# the 9 cells it tried (3 undone: the port registers' excess did not fall)
# and took the excess from 139.5 to 68.8 ps, with the corners' worst slacks
# unchanged. No register of the engine lies 38 ps from the mean, the
# flow's target, so the flow's own setting does nothing there.
source flow/setup.tcl
source flow/extract.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set spef $::env(PROBE_SPEF)
if {![file exists $spef]} { extract_routed $spef }
read_extracted $spef
set ::parasitics_ready 1
source flow/timing.tcl
read_extracted $spef
source flow/port_clock_vt.tcl
foreach l [corner_slacks] { puts $l }
set t [clock seconds]
set kept [port_clock_vt core_clk $::env(PROBE_TARGET) 5 $::env(PROBE_HOLD) 2]
puts "port_clock_probe: done in [expr {[clock seconds]-$t}] s"
foreach l $::port_clock_vt_report { puts "port_clock_probe: $l" }
puts "port_clock_probe: kept $kept"
foreach l [corner_slacks] { puts $l }
