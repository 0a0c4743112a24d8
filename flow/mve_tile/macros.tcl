source $::env(FLOORPLAN_DATA)

# BANKS AND CODEBOOK
# Slots come from the generated plan. Each bank is found by its lane and
# bank number in the instance name, so the lane's two banks face each other.
# Codebook macros take their slots in the order of their names.
set codebooks [lsort [lmap inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} continue
  $inst getName
}]]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram7_256x32"} {
    set slot codebook[lsearch -exact $codebooks $name]
  } elseif {$master eq "fakeregfile_64x64"} {
    if {![regexp {lane\D{0,3}(\d+)} $name -> lane] || ![regexp {bank(\d+)} $name -> bank]} {
      error "No lane and bank number in $name"
    }
    set slot lane${lane}_bank${bank}
  } else {
    continue
  }
  if {![dict exists $::floorplan_slots $slot]} {
    error "No slot $slot for $name"
  }
  lassign [dict get $::floorplan_slots $slot] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != [llength [dict keys $::floorplan_slots]]} {
  error "Placed $placed macros for [llength [dict keys $::floorplan_slots]] slots"
}

# PIN EDGES
# Every bank pin sits on one edge, about 200 of them over 28 um, and their
# wires turn onto M3 and M5 just outside it. A partial blockage beyond the
# keep-out thins out the cells in front of that edge during global
# placement, so the turns find room. The placement hook removes it again,
# since the rows under it hold taps. The codebook gets none, because its
# logic then crowds the pin edge of the tile instead.
set depth 4.32
set density 40
set block [ord::get_db_block]
set keepout [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set box [$inst getBBox]
  set pin [[$inst findITerm wen_in] getBBox]
  if {[$pin xMin] - [$box xMin] < [$box xMax] - [$pin xMax]} {
    set x1 [expr {[$box xMin] - $keepout}]
    set x0 [expr {$x1 - [ord::microns_to_dbu $depth]}]
  } else {
    set x0 [expr {[$box xMax] + $keepout}]
    set x1 [expr {$x0 + [ord::microns_to_dbu $depth]}]
  }
  set blockage [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
  $blockage setMaxDensity $density
}
