# ============================================================================
# pdn_engine.tcl : dat_engine power grid, M1 to M6
# ============================================================================
source flow/setup.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
# The M6 straps are the block's supply pins, which the top joins on M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.864
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars, reached from the M5 straps above them.
define_pdn_grid -name macros -macro -cells {fakeram_256x128 fakeregfile_64x64} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Extra M6 straps over the PV lanes and the accumulator row
# ----------------------------------------------------------------------------
# The PV lanes lie east of the V banks and north of the accumulator row. A
# second M6 pair is added halfway between the grid's pairs there, joined to
# the M5 straps with the grid's own M5-M6 via. Since the output port moved to
# the south edge (record R19t), the pairs also run from the core's bottom
# over the accumulator row: so-e7t's worst drop (0.405%) was a leaf clock
# buffer in the gap between two accumulators, under the lowest pair. A via
# goes only where an M5 strap runs under the new pair, as the M5 straps stop
# at the accumulators' halos.
set banks {}
set accumulators {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128   { lappend banks $inst }
    fakeregfile_64x64 { lappend accumulators $inst }
  }
}
set pv_left   0
set pv_bottom 0
set pv_top    0
set lowest    1e12
foreach inst $banks {
  set box [$inst getBBox]
  set pv_left [expr {max($pv_left, [$box xMax])}]
  set lowest  [expr {min($lowest, [$box yMin])}]
}
foreach inst $banks {
  set box [$inst getBBox]
  if {[$box yMin] == $lowest} {
    set pv_top [expr {max($pv_top, [$box yMax])}]
  }
}
foreach inst $accumulators {
  set pv_bottom [expr {max($pv_bottom, [[$inst getBBox] yMax])}]
}
set pv_right [[$block getCoreArea] xMax]
if {$pv_top <= $pv_bottom} {
  error "pdn: no PV lane region between the accumulators and the V banks"
}
set strap_bottom [[$block getCoreArea] yMin]

set m5 [[ord::get_db_tech] findLayer M5]
set m6 [[ord::get_db_tech] findLayer M6]
set added 0
set vias 0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set m5_straps {}
  set m6_straps {}
  set via {}
  foreach sbox [$swire getWires] {
    if {[$sbox isVia]} {
      set block_via [$sbox getBlockVia]
      if {$block_via ne "NULL" && [[$block_via getBottomLayer] getName] eq "M5"} {
        set via $block_via
      }
      continue
    }
    set tall [expr {[$sbox getDY] > [$sbox getDX]}]
    if {[$sbox getTechLayer] eq $m5 && $tall} {
      lappend m5_straps [list [$sbox xMin] [$sbox xMax] [$sbox yMin] [$sbox yMax]]
    }
    if {[$sbox getTechLayer] eq $m6 && !$tall} {
      lappend m6_straps [list [$sbox yMin] [$sbox yMax]]
    }
  }
  if {$via eq {}} {
    error "pdn: no M5-M6 via on $net_name"
  }
  set pitch [expr {round(4.32 * [$block getDbUnitsPerMicron])}]
  foreach strap $m6_straps {
    lassign $strap y1 y2
    set y1 [expr {$y1 + $pitch / 2}]
    set y2 [expr {$y2 + $pitch / 2}]
    if {$y1 < $strap_bottom || $y2 > $pv_top} {
      continue
    }
    odb::dbSBox_create $swire $m6 $pv_left $y1 $pv_right $y2 STRIPE
    incr added
    foreach m5_strap $m5_straps {
      lassign $m5_strap x1 x2 m5_y1 m5_y2
      if {$x1 < $pv_left || $x2 > $pv_right || $m5_y1 > $y1 || $m5_y2 < $y2} {
        continue
      }
      odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
      incr vias
    }
  }
}
puts "pdn: $added extra M6 straps over the PV lanes and the accumulator row, $vias vias to M5"

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
write_db $::env(OUT_DB)
