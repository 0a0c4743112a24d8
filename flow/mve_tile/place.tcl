source [file join [file dirname [info script]] .. scan_stitch.tcl]

# PORT BUFFERS
# The buffer that the flow put on each port joins the boundary registers at
# the pin edge, and detailed placement moves it there. Buffers that timing
# repair adds to the same nets stay free.
set block [ord::get_db_block]
set group [$block findGroup pin_edge]
set joined 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(clk|ring_clk)$} [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)\d+$} [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr joined
    }
  }
}
puts "Pin edge region: $joined port buffers"

# PIN EDGE BLOCKAGES
# They steer global placement only. Detailed placement would find the taps
# under them illegal.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Pin edge blockages removed: $removed"
