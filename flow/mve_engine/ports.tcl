source $::env(FLOORPLAN_DATA)

# PORTS
# Every port sits on the south edge across the spine, facing the NoC. The
# placer orders them once the first global placement has found the logic.
lassign $::floorplan_spine spine_west spine_east
set_io_pin_constraint -region bottom:${spine_west}-${spine_east} -pin_names [all_inputs]
set_io_pin_constraint -region bottom:${spine_west}-${spine_east} -pin_names [all_outputs]
