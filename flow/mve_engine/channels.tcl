source $::env(FLOORPLAN_DATA)

# PLAIN CHANNELS
# The macro halo leaves rows in the middle of every channel, where
# legalization can put a spine cell that hangs over the spine's edge. Beside
# the tiles those rows are blocked before legalization, and the taps and edge
# cells that the tap stage fixed there go, since no cell is placed there.
set block [ord::get_db_block]
lassign $::floorplan_spine spine_west spine_east
set removed 0
foreach channel $::floorplan_channels {
  set bottom [ord::microns_to_dbu [lindex $channel 0]]
  set top [ord::microns_to_dbu [lindex $channel 1]]
  foreach {left right} [list 0 $spine_west $spine_east $::floorplan_width] {
    set left [ord::microns_to_dbu $left]
    set right [ord::microns_to_dbu $right]
    foreach inst [$block getInsts] {
      if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
        odb::dbInst_destroy $inst
        incr removed
      }
    }
    odb::dbBlockage_create $block $left $bottom $right $top
  }
}
puts "Channels: $removed fixed cells removed, [expr {2 * [llength $::floorplan_channels]}] areas blocked"
