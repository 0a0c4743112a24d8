# REVISION CELLS
# Both tie cells of every TILE_ID revision bit must stay as synthesized, so
# that a metal change can strap the bit to the other one. Dead-logic removal
# would take the unloaded half, and the tie repair would replace the loaded
# half by a new cell at its load.
set block [ord::get_db_block]
set revision_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_ring_node.u_revision_cells.*" [$inst getName]]} {
    lappend revision_cells $inst
  }
}
if {[llength $revision_cells] != 8} {
  error "Revision cells: [llength $revision_cells] in the netlist, 8 expected"
}
foreach inst $revision_cells {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
puts "Revision cells: [llength $revision_cells] kept"
