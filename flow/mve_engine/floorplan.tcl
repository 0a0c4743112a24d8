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

# SPINE LOGIC
# The operand buffer, codebook fan-out, result collector and ring master are
# held to the southern part of the spine, beside the ports. Their logic
# follows their named registers there.
lassign $::floorplan_spine spine_west spine_east
set keepout $::env(MACRO_ROWS_HALO_X)
set region [odb::dbRegion_create $block spine_south]
odb::dbBox_create $region [ord::microns_to_dbu [expr {$spine_west + $keepout}]] 0 \
  [ord::microns_to_dbu [expr {$spine_east - $keepout}]] [ord::microns_to_dbu $::floorplan_spine_logic_height]
set group [odb::dbGroup_create $region spine_south]
set members 0
foreach inst [$block getInsts] {
  if {[regexp {^(u_operand_buffer|u_codebook_fanout|u_result_collector|u_ring_master)\.} [$inst getName]]} {
    $group addInst $inst
    incr members
  }
}
puts "Spine region: $members cells"
