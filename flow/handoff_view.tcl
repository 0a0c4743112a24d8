proc fail {message} {
  puts "handoff_view: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no file, or an empty one"
  }
  return $::env($name)
}

# ONE CORNER
# The session loads one corner only. With several, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
set corner $::env(VIEW_CORNER)
if {[llength $corner] != 1} {
  fail "one corner a session, not '$corner'"
}
foreach library [regexp -all -inline {\S+} $::env(VIEW_LIBS)] {
  if {![file isfile $library]} {
    fail "no library $library"
  }
  read_liberty $library
}

# ROUTED ENGINE
read_db [input_file VIEW_ODB]
read_spef [input_file VIEW_SPEF]

# Every tile links to the tile's routed view of the same corner.
set tile_library mve_tile_$corner
set tiles [get_cells -filter "ref_name == mve_tile" *]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles, not 8"
}
foreach tile $tiles {
  set cell [get_property $tile liberty_cell]
  if {$cell in {NULL {}}} {
    fail "[get_full_name $tile] has no timing view"
  }
  if {[get_full_name $cell] ne "$tile_library/mve_tile"} {
    fail "[get_full_name $tile] links to [get_full_name $cell], not $tile_library/mve_tile"
  }
}

# CONSTRAINTS
# The functional constraints without set_driving_cell, so that no driver of
# the clock ports is counted into the arcs. The port budgets follow the mean
# clock arrival of the built tree.
set ::clock_tree_built 1
read_sdc [input_file VIEW_SDC]
set_propagated_clock [all_clocks]
foreach clock {clk ring_clk} {
  puts [format "handoff_view: %s mean arrival %.1f ps at %s" $clock [mean_clock_arrival $clock] $corner]
}
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name mve_engine_$corner -cell_name mve_engine $::env(VIEW_LIB)
