# deliberate test bug: the die grows by a quarter to the east, so the tile's
# utilization at the floorplan falls well under its target. The database is
# written in place.
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [expr {[$die xMax] + $width / 4}] [$die yMax]]
set die [$block getDieArea]
puts "grow_die: die now [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
write_db $::env(FAULT_DATABASE)
