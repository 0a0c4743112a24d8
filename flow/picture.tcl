foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
# Supply rails and the reserved M6 tracks hide the cells at this size.
set hidden {}
foreach option {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M6 Misc/Instances/Names Misc/Regions} {
  lappend hidden -display_option [list $option false]
}
save_image -resolution [expr {$width / $::env(PICTURE_WIDTH)}] {*}$hidden $::env(PICTURE)
