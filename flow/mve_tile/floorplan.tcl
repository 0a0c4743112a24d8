source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# PINS
# Every port sits on the west edge, in the order of the generated plan.
set depth $::floorplan_pin_depth
set pin_layer [$tech findLayer $::floorplan_pin_layer]
set pin_width [ord::dbu_to_microns [$pin_layer getWidth]]
foreach pin $::floorplan_pins {
  lassign $pin name y
  place_pin -pin_name $name -layer $::floorplan_pin_layer \
    -location [list [expr {$depth / 2}] $y] -pin_size [list $depth $pin_width]
}

# RESERVED M6 TRACKS
# The top routes over the tile on every third M6 track. These blockages keep
# the tile's own wires off those tracks, and the abstract leaves them open.
set m6 [$tech findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
foreach y $::floorplan_reserved_m6 {
  set center [ord::microns_to_dbu $y]
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$center - $half_width}] \
    [$die xMax] [expr {$center + $half_width}]
}
puts "Reserved [llength $::floorplan_reserved_m6] M6 tracks"
