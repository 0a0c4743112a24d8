source $::env(FLOORPLAN_DATA)

# M7 OVER THE TILES
# The SoC's NoC crosses the tiles on M7, so the engine routes no M7 there.
# Blockages cover each tile but for the power columns, where the via stacks
# put their M7 pads.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set gap $::floorplan_noc_gap
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mve_tile"} {
    continue
  }
  set box [$inst getBBox]
  set x0 [ord::dbu_to_microns [$box xMin]]
  set width [ord::dbu_to_microns [$box getDX]]
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set columns [lmap x $::floorplan_power_columns {expr {$mirrored ? $x0 + $width - $x : $x0 + $x}}]
  set left $x0
  foreach x [lsort -real $columns] {
    odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $left] [$box yMin] \
      [ord::microns_to_dbu [expr {$x - $gap}]] [$box yMax]
    set left [expr {$x + $gap}]
  }
  odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $left] [$box yMin] [$box xMax] [$box yMax]
}

# M6 PADS
# The grid squares each M6 pad of a via stack up to the layer's least area,
# 0.054 um on a side, which is no allowed M6 width and over a tile covers the
# tracks beside a reserved one. Each pad becomes one track wide and long
# enough for that area instead.
set m6 [[ord::get_db_tech] findLayer M6]
set pad_length [ord::microns_to_dbu 0.07]
set half_width [expr {[$m6 getWidth] / 2}]
set pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6 && [$box getDY] > [$m6 getWidth] && [$box getDX] < $pad_length} {
        lappend pads $swire $box
      }
    }
  }
}
foreach {swire box} $pads {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set type [$box getWireShapeType]
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $m6 [expr {$x - $pad_length / 2}] [expr {$y - $half_width}] \
    [expr {$x + $pad_length / 2}] [expr {$y + $half_width}] $type
}
puts "Reshaped [expr {[llength $pads] / 2}] M6 pads"
