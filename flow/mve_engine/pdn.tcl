source $::env(FLOORPLAN_DATA)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# Cell rails and M5 straps as in the tile. M8 and M9 form the mesh, and its
# M9 straps are the engine's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 8.64 -spacing 4.2 -offset 2.16 -starts_with POWER

# Each M8 strap is centred on a reserved M6 track (the offset places a strap's
# centre), and the stacks use the single-cut vias whose M6 pads are one
# track wide, so every pad over a tile sits on a track that the tile leaves
# free. VDD and VSS pairs are 4.224 um apart rather than half the pitch,
# which would fall between reserved tracks.
set m8_width $::floorplan_m8_width
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $::floorplan_m8_pitch \
  -spacing [expr {$::floorplan_m8_pair - $m8_width}] -offset $::floorplan_m8_center -starts_with POWER

# M9 straps of the two nets alternate closely, so the 16 um pad of every
# bump lands on three straps of its net.
add_pdn_stripe -grid core -layer M9 -width $::floorplan_m9_width -pitch [expr {2 * $::floorplan_m9_step}] \
  -spacing [expr {$::floorplan_m9_step - $::floorplan_m9_width}] -offset $::floorplan_m9_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_rows 1 -max_columns 1 -min_width_layers {M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# One single-cut stack from each M8 strap down to every tile M5 pin of its
# net that it crosses.
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mve_tile -halo 0
add_pdn_connect -grid tiles -layers {M5 M8} -fixed_vias {VIA56 VIA67 VIA78} -max_rows 1 -max_columns 1 -min_width_layers {M6}
