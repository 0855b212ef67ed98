source $::env(FLOORPLAN_SETUP_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# The M6 straps are the slice's supply pins, where the top's M7 straps land.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

# RESIDUAL MEMORY BAND
# The residual memory draws the most of any one cell (5.9 mW of the slice's
# 29.8 mW) through its M4 bars. One more strap each pitch, between those of
# the main set, runs from just west of the memory to the east edge.
set residual_west $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $residual_master} {
    set residual_west [expr {min($residual_west, double([[$inst getBBox] xMin]) / $dbu)}]
  }
}
set band_west [expr {$residual_west - $m5_pitch}]
set band_east [expr {$die_width - 2 * $m5_width - $m5_spacing}]
set shift [expr {$m5_pitch / 2.0}]
set first [expr {ceil(($band_west - $m5_offset - $shift) / $m5_pitch) * $m5_pitch + $m5_offset + $shift}]
set count [expr {int(floor(($band_east - $first) / $m5_pitch)) + 1}]
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $first -number_of_straps $count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACROS
# The macros' supply pins are M4 bars across their whole width. The core's M5
# straps pass over them and drop vias onto every bar.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells [list $bank_master $residual_master] -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
