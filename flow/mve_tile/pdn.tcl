source $::env(FLOORPLAN_DATA)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL RAILS AND M5 SUPPLY PINS
# No supply on M6, where any strap would cover reserved tracks. The M5
# straps alternate VDD and VSS at one pitch, symmetric about the tile's
# centre, and are the tile's supply pins. The offset places a strap's centre.
set straps $::floorplan_straps
set strap_width [dict get $straps width]
set strap_step [dict get $straps step]
define_pdn_grid -name core -voltage_domains CORE -pins M5 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch [expr {2 * $strap_step}] \
  -spacing [expr {$strap_step - $strap_width}] -offset [dict get $straps first_center] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}

# Two cuts a layer from each rail to each strap. A stack as wide as the
# strap would take half of the M3 tracks.
add_pdn_connect -grid core -layers {M2 M5} -max_columns 2

# MACROS
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.16
add_pdn_connect -grid macros -layers {M4 M5}
