# ============================================================================
# setup.tcl : technology, cells and macro views for one corner
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/asap7
set corner   $::env(CORNER)

set_thread_count $::env(FLOW_THREADS)
suppress_message STA 1212

# ----------------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------------
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
}

# ----------------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------------
# CORNERS, where set, loads several corners for the stages that repair hold
# after the clock tree. The kit's macro views are typical only, so every
# corner reads the same file.
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
} else {
  set corners [list $corner]
}
foreach lib_corner $corners {
  set flags [expr {[llength $corners] > 1 ? [list -corner $lib_corner] : {}}]
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{L,R,SL}VT_${lib_corner}_nldm_*.lib*]] {
    read_liberty {*}$flags $lib
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty {*}$flags [string map [list @CORNER@ $lib_corner] $lib]
  }
}

if {![info exists ::env(INPUT_DB)]} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# ----------------------------------------------------------------------------
# Cells kept out of repair
# ----------------------------------------------------------------------------
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# The tile's channels between engines fill up during global placement, and a
# cell left there may need more than the default window to find a site.
set ::legalize_args {}
if {[info exists ::env(LEGALIZE_DISPLACEMENT)]} {
  set ::legalize_args [list -max_displacement $::env(LEGALIZE_DISPLACEMENT)]
}
