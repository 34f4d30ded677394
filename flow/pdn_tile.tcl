# ============================================================================
# pdn_tile.tcl : dat_tile power grid, rails to M9 bump straps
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

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
# These are the kit's extraction values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-10

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# M9 straps across a bump pad's width run under each 50 um bump column, VDD and
# VSS in alternate columns, so every M9 strap meets only bumps of its own net.
set bump_pitch 50.0
set pad_width  16.0
set dbu_per_um [$block getDbUnitsPerMicron]
set core_left  [expr {([[$block getCoreArea] xMin] - [[$block getDieArea] xMin]) / double($dbu_per_um)}]
set m9_offset  [expr {$bump_pitch / 2 - $core_left}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 0.9   -pitch 5.0  -offset 1.0
# The deck allows M9 no wider than 2 um, so each pad's strap is drawn as
# three straps of 1.8 um across the pad's width, the middle one under the
# pad's centre. pdngen dropped every second strap when they stood closer
# (seven or five across the pad).
# pdngen takes the offset to the first strap's centre.
set m9_strips 3
set m9_width  1.8
set m9_step   [expr {($pad_width - $m9_width) / ($m9_strips - 1)}]
for {set strip 0} {$strip < $m9_strips} {incr strip} {
  set offset [expr {$m9_offset + ($strip - ($m9_strips - 1) / 2) * $m9_step}]
  add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$bump_pitch - $m9_width}] \
    -pitch [expr {2 * $bump_pitch}] -offset $offset -starts_with POWER
}
add_pdn_connect -grid top -layers {M1 M2}
# The default arrays of the rails' via stacks set V6 cuts 34 nm apart, and
# the deck wants 45 nm (V6.S.1-2-3).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays above M6 break the deck's cut spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Engines
# ----------------------------------------------------------------------------
# M7 straps cross each engine and drop onto its M6 supply pins.
define_pdn_grid -name engines -macro -cells dat_engine -voltage_domains CORE \
  -halo {0.0 0.0 0.0 0.0}
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Top SRAMs
# ----------------------------------------------------------------------------
# The fakeram supply pins are M4 bars. M5 and M6 straps over each macro carry
# them up to the M7 straps.
define_pdn_grid -name srams -macro -cells {fakeram_256x128 fakeram7_64x256} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# ----------------------------------------------------------------------------
# Junction of the channels
# ----------------------------------------------------------------------------
# Every rail of the horizontal channel meets each M7 strap in a via stack
# whose M4 to M6 pads stand every 0.27 um, a wall across the channel's
# horizontal routes. Near the middle channel those routes gather, and global
# routing overflowed there on M4 and M6 (R23). Within JUNCTION_HALF_UM of the
# middle channel's centre the channel's rails keep their stacks only up to
# M3, and draw their current along the rails from the stacks outside. The two
# rails next to each engine edge keep theirs, since the pin-edge step of the
# routing stage bridges the first to the second (flow/pdn_edge.tcl).
set junction_half [expr {[info exists ::env(JUNCTION_HALF_UM)] ? $::env(JUNCTION_HALF_UM) : 0}]
if {$junction_half > 0} {
  set dbu [$block getDbUnitsPerMicron]
  set engines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "dat_engine"} {
      lappend engines [$inst getBBox]
    }
  }
  if {[llength $engines] != 4} {
    error "pdn_tile: [llength $engines] engines found, 4 expected"
  }
  set lower_top  [tcl::mathfunc::min {*}[lmap box $engines {$box yMax}]]
  set upper_foot [tcl::mathfunc::max {*}[lmap box $engines {$box yMin}]]
  set west_edge  [tcl::mathfunc::min {*}[lmap box $engines {$box xMax}]]
  set east_edge  [tcl::mathfunc::max {*}[lmap box $engines {$box xMin}]]
  set centre     [expr {($west_edge + $east_edge) / 2}]
  set half       [expr {round($junction_half * $dbu)}]
  set kept_rails [expr {round(0.81 * $dbu)}]
  set x_low  [expr {$centre - $half}]
  set x_high [expr {$centre + $half}]
  set y_low  [expr {$lower_top + $kept_rails}]
  set y_high [expr {$upper_foot - $kept_rails}]

  set removed 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$cx < $x_low || $cx > $x_high || $cy < $y_low || $cy > $y_high} {
          continue
        }
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set bottom [[$via getBottomLayer] getName]
          set doomed [expr {$bottom in {M3 M4 M5 M6}}]
        } else {
          set doomed [expr {[[$box getTechLayer] getName] in {M4 M5 M6}}]
        }
        if {$doomed} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts [format "pdn: %d stack shapes above M3 removed in the channel junction, x %.2f to %.2f um, y %.2f to %.2f um" \
    $removed [expr {double($x_low) / $dbu}] [expr {double($x_high) / $dbu}] \
    [expr {double($y_low) / $dbu}] [expr {double($y_high) / $dbu}]]
  if {$removed == 0} {
    error "pdn_tile: no stack shape found in the channel junction"
  }
}

# ----------------------------------------------------------------------------
# Checks and database
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
write_db $::env(OUT_DB)
