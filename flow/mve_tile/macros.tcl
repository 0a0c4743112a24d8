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
