source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# The session loads one corner, and the constraints have no driving cell.
# With several corners every view takes the slow clock-to-output, and a
# driving cell on the clock port would be counted into every arc. Behind the
# clock tree the clocks are propagated, so the views carry the tile's own
# insertion delay.
if {$::env(VIEW_SOURCE) eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_DIR)/views.sdc
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(VIEW_DIR)/views.sdc
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
