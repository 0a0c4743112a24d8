proc fail {message} {
  puts "integration_trial: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no file, or an empty one"
  }
  return $::env($name)
}

# LIBRARY
read_lef [input_file TRIAL_TECH_LEF]
read_lef [input_file TRIAL_ABSTRACT]
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $::env(TRIAL_MACRO)]
if {$master eq "NULL"} {
  fail "the abstract has no macro $::env(TRIAL_MACRO)"
}
source [input_file TRIAL_FLOORPLAN_TCL]

proc dbu {microns} {
  expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}
}

# TOP
set margin [dbu $::env(TRIAL_MARGIN)]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip trial_top]
$block setDieArea [odb::Rect die 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]]
set engine [odb::dbInst_create $block $master u_engine]
$engine setLocation $margin $margin
$engine setPlacementStatus FIRM
source [input_file TRIAL_TRACKS]

# ENGINE PORTS
# Each signal port gets a top pin of its own layer and width on the south
# edge of the die, straight below it.
set ports 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set net [odb::dbNet_create $block $name]
  [$engine findITerm $name] connect $net
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      odb::dbBox_create $bpin [$box getTechLayer] [expr {[$box xMin] + $margin}] 0 [expr {[$box xMax] + $margin}] [$box dy]
    }
  }
  $bpin setPlacementStatus FIRM
  incr ports
}
puts "integration_trial: $ports engine ports, each with a top pin below it"

# NOC STAND-IN
# Every M7 track over a tile whose wire keeps the layer's spacing from all
# M7 obstructions of the abstract gets a net of its own, with a pin near
# either end. The wires stop one pitch inside the tile, clear of the
# end-of-line keep-out towards the closed channels.
set m7 [$tech findLayer M7]
set half [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set pitch [$m7 getPitch]
set obstructions {}
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend obstructions [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
set tracks [[$block findTrackGrid $m7] getGridX]
lassign [lmap value $::floorplan_tile_size { dbu $value }] tile_width tile_height
set noc_nets 0
foreach {tile place} $::floorplan_tiles {
  lassign $place x y
  set west [expr {[dbu $x] + $margin}]
  set east [expr {$west + $tile_width}]
  set south [expr {[dbu $y] + $margin + $pitch}]
  set north [expr {[dbu $y] + $margin + $tile_height - $pitch}]

  # Centre lines that an obstruction beside the wire's span rules out.
  set blocked {}
  foreach box $obstructions {
    lassign $box x1 y1 x2 y2
    if {$y2 + $spacing > $south && $y1 - $spacing < $north} {
      lappend blocked [list [expr {$x1 - $spacing - $half}] [expr {$x2 + $spacing + $half}]]
    }
  }
  set blocked [lsort -integer -index 0 $blocked]

  set count 0
  foreach x $tracks {
    if {$x - $half < $west || $x + $half > $east} {
      continue
    }
    set free 1
    foreach span $blocked {
      lassign $span low high
      if {$low >= $x} {
        break
      }
      if {$x < $high} {
        set free 0
        break
      }
    }
    if {!$free} {
      continue
    }
    set name noc_${tile}_$count
    set net [odb::dbNet_create $block $name]
    foreach end {south north} direction {INPUT OUTPUT} bottom [list $south [expr {$north - 2 * $pitch}]] {
      set bterm [odb::dbBTerm_create $net ${name}_$end]
      $bterm setIoType $direction
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m7 [expr {$x - $half}] $bottom [expr {$x + $half}] [expr {$bottom + 2 * $pitch}]
      $bpin setPlacementStatus FIRM
    }
    incr count
  }
  puts "integration_trial: $count M7 tracks free across $tile"
  incr noc_nets $count
}
puts "integration_trial: $noc_nets stand-in nets of the NoC"

# ROUTE
# Global routing counts fewer free M7 tracks over the tiles than the rules
# leave, and overflows on the stand-in nearly everywhere, so it runs
# without a capacity limit. Its routes only guide detailed routing, whose
# report decides.
set_routing_layers -signal M2-M7
global_route -infinite_cap
detailed_route -output_drc $::env(TRIAL_DRC) -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
write_def $::env(TRIAL_DEF)
