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
# Checks and database
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  check_power_grid -net $net_name -floorplanning
}
write_db $::env(OUT_DB)
