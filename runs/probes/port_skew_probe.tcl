# ============================================================================
# port_skew_probe.tcl : one port register's clock offset in a one-corner session
# ============================================================================
# A probe, outside the flow and CI. Reads PROBE_DB (the tile's final
# database) with the kit's Liberty of PROBE_CORNER, PROBE_MACRO_LIBS and the
# tile's SDC in func mode, the clock propagated, and the parasitics of
# PROBE_SPEF, then prints, from the SDC's clock-arrival helper, the mean
# arrival of core_clk's registers and the offset from it of each register
# named in PROBE_REGISTERS. It compares the flow's threshold-voltage steps,
# which time all three corners in one session on the flow's extraction,
# with sign-off, which times one corner a session on its own. On R27's final
# database at commit 990a625:
#   PROBE_CORNER=FF PROBE_DB=build/dat_tile/6_final.odb PROBE_SDC=constraints/dat_tile.sdc \
#   PROBE_MACRO_LIBS="build/kit/fakeram_256x128.lib build/kit/fakeram7_64x256.lib build/dat_engine/dat_engine_FF.lib" \
#   PROBE_SPEF=build/dat_tile/reports/9_final.spef \
#   PROBE_REGISTERS='u_kv/port_data[155]$_DFF_P_ u_kv/port_data[185]$_DFF_P_' \
#   openroad -no_init -exit runs/probes/port_skew_probe.tcl
# read 4,729 registers with a mean of 331.8 ps, u_kv/port_data[155] at
# 375.0 ps (+43.3 ps) and u_kv/port_data[185] at 372.9 ps (+41.1 ps): the
# figures of so-t25's failing port skew item at FF, where the step on flat
# timing (stage tile-vt3, SS, TT and FF in one session on the same
# database's extraction) had found no port register over its 38 ps target.
# With PROBE_SPEF=build/signoff/dat_tile/parasitics/FF.spef the same
# session read a mean of 323.3 ps and +1.8 and +6.1 ps. On the same
# database and final-stage extraction, runs/probes/port_clock_probe.tcl
# (flow/port_clock_vt.tcl, CORNERS="SS TT FF" in one session,
# PROBE_TARGET=38) read none of the 1,105 port registers over 38 ps.
set corner $::env(PROBE_CORNER)
read_db $::env(PROBE_DB)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {L R SL} {
  foreach {part date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set lib [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${part}_${vt}VT_${corner}_nldm_${date}.lib*]
    if {[llength $lib] != 1} {
      error "no single $part ${vt}VT library of corner $corner"
    }
    read_liberty $lib
  }
}
foreach lib $::env(PROBE_MACRO_LIBS) {
  read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set channel [open $::env(PROBE_SPEF)]
set divider /
while {[gets $channel line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $channel
sta::set_path_divider $divider
read_spef $::env(PROBE_SPEF)
sta::set_path_divider /
lassign [::clock_arrival::measure core_clk] name pins means
if {[dict size $means] != 1} {
  error "port_skew_probe: expected one corner, found [dict keys $means]"
}
set mean [lindex [dict values $means] 0]
puts [format "probe: %s corner %s, %d registers, mean %.1f ps" $::env(PROBE_SPEF) $corner [dict size $pins] [expr {1e12 * $mean}]]
foreach register $::env(PROBE_REGISTERS) {
  set found 0
  dict for {pin corners} $pins {
    if {[get_full_name [$pin instance]] eq $register} {
      set time [lindex [dict values $corners] 0]
      puts [format "probe: %s at %.1f ps, %+.1f ps from the mean" $register [expr {1e12 * $time}] [expr {1e12 * ($time - $mean)}]]
      set found 1
    }
  }
  if {!$found} {
    error "port_skew_probe: no clock pin of $register among core_clk's registers"
  }
}
