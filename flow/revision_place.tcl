source $::env(FLOORPLAN_DIR)/spares.tcl

# REVISION CELLS
# The pairs of each bit sit side by side in one row, bit 0 first and the
# tie-high cell of each pair first. They are fixed once the rows are cut
# around the macros, since the row cutter leaves a row whole that holds a
# fixed cell. Until then they are kept from the tie repair as dont-touch.
set block [ord::get_db_block]
if {[llength $::spare_revision_place] == 2} {
  lassign $::spare_revision_place x y
  set x [ord::microns_to_dbu $x]
  set y [ord::microns_to_dbu $y]
  set best NULL
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} {
      continue
    }
    if {$best eq "NULL" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} {
      set best $row
    }
  }
  if {$best eq "NULL"} {
    error "Revision cells: no row at the planned place"
  }
  set box [$best getBBox]
  set site [[$best getSite] getWidth]
  set x [expr {[$box xMin] + ($x - [$box xMin]) / $site * $site}]
  set orient [$best getOrient]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [string map {\\ {}} [$inst getName]] $inst
  }
  foreach bit {0 1 2 3} {
    foreach half {high low} {
      set name "u_ring_node.u_revision_cells.g_bit\[$bit\].u_$half"
      if {![dict exists $cells $name]} {
        error "Revision cells: no $half cell of bit $bit"
      }
      set inst [dict get $cells $name]
      $inst setOrient $orient
      $inst setLocation $x [$box yMin]
      $inst setPlacementStatus FIRM
      set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
  }
  puts "Revision cells: fixed at [ord::dbu_to_microns [$box yMin]] um"
}
