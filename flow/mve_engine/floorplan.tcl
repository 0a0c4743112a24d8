source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]

# TILES
# West tiles are mirrored, so every tile's pin edge faces the spine.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mve_tile"} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $::floorplan_tiles $name]} {
    error "No tile slot for $name"
  }
  lassign [dict get $::floorplan_tiles $name] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [dict size $::floorplan_tiles]} {
  error "Placed $placed tiles for [dict size $::floorplan_tiles] slots"
}
