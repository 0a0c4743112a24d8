foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
# Supply rails, reserved M6 tracks and the tiles' obstructions hide the cells
# at this size. A routed level keeps its signal wires above M1.
set hidden {Nets/Power Nets/Ground Layers/M1 Misc/Instances/Names Misc/Instances/Blockages Misc/Regions}
if {![info exists ::env(PICTURE_WIRES)]} {
  lappend hidden Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7
}
set options {}
foreach option $hidden {
  lappend options -display_option [list $option false]
}
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] {*}$options $::env(PICTURE)
