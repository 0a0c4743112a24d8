package require json

proc fail {message} {
  puts "check_abstract: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no file, or an empty one"
  }
  return $::env($name)
}

# READ
# The abstract must read without a warning, on the technology alone.
read_lef [input_file CHECK_TECH_LEF]
set abstract [input_file CHECK_LEF]
utl::redirectStringBegin
set status [catch {read_lef $abstract} message]
set text [utl::redirectStringEnd]
puts -nonewline $text
if {$status} {
  fail "read_lef stopped: $message"
}
set complaints [regexp -all -inline -line {^.*\[(?:WARNING|ERROR)[^\]]*\].*$} $text]
if {[llength $complaints] > 0} {
  fail "read_lef complained: [join $complaints {; }]"
}

set level $::env(CHECK_LEVEL)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "the abstract has no macro $level"
}

# ROUTED LAYOUT
foreach lef [regexp -all -inline {\S+} $::env(CHECK_LEFS)] {
  read_lef $lef
}
read_def [input_file CHECK_DEF]
set block [ord::get_db_block]
set die [$block getDieArea]
set die_box [list - [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_area [expr {double([$die dx]) * [$die dy]}]

# Boxes are lists {layer x1 y1 x2 y2} in database units.
proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc box_of {object {layer ""}} {
  if {$layer eq ""} {
    set layer [[$object getTechLayer] getName]
  }
  list $layer [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc overlap {a b} {
  lassign $a - x1 y1 x2 y2
  lassign $b - a1 b1 a2 b2
  set dx [expr {min($x2, $a2) - max($x1, $a1)}]
  set dy [expr {min($y2, $b2) - max($y1, $b1)}]
  expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

proc inside {box boxes} {
  lassign $box layer x1 y1 x2 y2
  foreach other $boxes {
    lassign $other other_layer a1 b1 a2 b2
    if {$other_layer eq $layer && $a1 <= $x1 && $b1 <= $y1 && $x2 <= $a2 && $y2 <= $b2} {
      return 1
    }
  }
  return 0
}

# SIZE
if {[$die xMin] != 0 || [$die yMin] != 0 || [$master getWidth] != [$die xMax] || [$master getHeight] != [$die yMax]} {
  fail "the abstract is [um [$master getWidth]] x [um [$master getHeight]] um, the die [um [$die dx]] x [um [$die dy]] um"
}
puts "check_abstract: size [um [$master getWidth]] x [um [$master getHeight]] um, as the die"

# PINS
# Every port with its own shapes, and the supplies on their straps alone.
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
if {$ports ne $pins} {
  set missing [lmap name $ports { expr {$name in $pins ? [continue] : $name} }]
  set extra [lmap name $pins { expr {$name in $ports ? [continue] : $name} }]
  fail "pins differ from the ports: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
}

set pin_boxes [dict create]
set signals 0
set straps 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [[$bterm getNet] getName]
  set mterm [$master findMTerm $name]
  if {[$bterm getIoType] ne [$mterm getIoType] || [$bterm getSigType] ne [$mterm getSigType]} {
    fail "$name is [$mterm getIoType] [$mterm getSigType] in the abstract, [$bterm getIoType] [$bterm getSigType] in the layout"
  }
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [box_of $box]
    }
  }
  set shapes [lsort $shapes]
  dict lappend pin_boxes $net {*}$shapes
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {[lsort -unique [lmap box $shapes { lindex $box 0 }]] ne {M8 M9}} {
      fail "supply $name is not on M8 and M9 alone"
    }
    foreach swire [[$bterm getNet] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ni {M8 M9}} {
          continue
        }
        set strap [list [[$box getTechLayer] getName] [expr {max([$box xMin], 0)}] [expr {max([$box yMin], 0)}] \
          [expr {min([$box xMax], [$die xMax])}] [expr {min([$box yMax], [$die yMax])}]]
        if {![inside $strap $shapes]} {
          fail "the $name strap $strap is not a pin shape"
        }
        incr straps
      }
    }
  } else {
    set layout {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layout [box_of $box]
      }
    }
    if {[lsort $layout] ne $shapes} {
      fail "$name has $shapes in the abstract, $layout in the layout"
    }
    incr signals
  }
}
puts "check_abstract: $signals ports as laid out, $straps supply straps within the supply pins"

# OBSTRUCTIONS
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [box_of $box]
}
set plan [json::json2dict [read [open [input_file CHECK_FLOORPLAN]]]]

# M1 to M6 are closed but in front of the ports on each port layer: a
# window across each port and one spacing on either side, one spacing
# deeper than the deepest port of the layer.
set spans [dict create]
set depth [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set name [$layer getName]
      dict lappend spans $name [list [expr {[$box xMin] - [$layer getSpacing]}] [expr {[$box xMax] + [$layer getSpacing]}]]
      set top [expr {[$box yMax] + [$layer getSpacing]}]
      if {![dict exists $depth $name] || $top > [dict get $depth $name]} {
        dict set depth $name $top
      }
    }
  }
}
set windows [dict create]
dict for {layer layer_spans} $spans {
  set top [dict get $depth $layer]
  set joined {}
  foreach span [lsort -integer -index 0 $layer_spans] {
    lassign $span start end
    lassign [lindex $joined end] - last_start - last_end
    if {[llength $joined] > 0 && $start <= $last_end} {
      lset joined end [list $layer $last_start 0 [expr {max($end, $last_end)}] $top]
    } else {
      lappend joined [list $layer $start 0 $end $top]
    }
  }
  dict set windows $layer $joined
}

set window_notes {}
foreach layer {M1 M2 M3 M4 M5 M6} {
  set open_boxes [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
  set open 0.0
  foreach window $open_boxes {
    set open [expr {$open + [overlap $window $die_box]}]
  }
  if {[llength $open_boxes] > 0} {
    lappend window_notes "[llength $open_boxes] on $layer"
  }
  set closed 0.0
  foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
    foreach window $open_boxes {
      if {[overlap $box $window] > 0} {
        fail "$layer is closed in front of a port: [lmap value [lrange $box 1 end] { um $value }]"
      }
    }
    set closed [expr {$closed + [overlap $box $die_box]}]
  }
  if {abs($closed - ($die_area - $open)) > 1} {
    fail [format "%s is closed on %.3f%% of the die, not all but the windows in front of the ports" $layer \
      [expr {100.0 * $closed / $die_area}]]
  }
}
puts "check_abstract: M1 to M6 closed but for the windows in front of the ports ([join $window_notes {, }])"

# M7 OVER THE TILES
# Over a tile only the power columns may be closed.
set m7 [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
set gap [ord::microns_to_dbu [dict get $plan noc_gap]]
set tiles {}
set closed_total 0.0
set tile_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mve_tile"} {
    continue
  }
  set tile [box_of [$inst getBBox] M7]
  lassign $tile - tile_west tile_south tile_east tile_north
  lappend tiles $tile
  set mirrored [expr {[$inst getOrient] eq "MY"}]
  set columns [lmap offset [dict get $plan power_columns] {
    set x [ord::microns_to_dbu $offset]
    expr {$mirrored ? $tile_east - $x : $tile_west + $x}
  }]
  set closed 0.0
  foreach box $m7 {
    set area [overlap $box $tile]
    if {$area == 0} {
      continue
    }
    lassign $box - x1 y1 x2 y2
    if {$x2 - $x1 != 2 * $gap || ($x1 + $x2) / 2 ni $columns} {
      fail "M7 is closed over [$inst getName] outside the power columns: [um $x1] [um $y1] [um $x2] [um $y2]"
    }
    set closed [expr {$closed + $area}]
  }
  set area [expr {double($tile_east - $tile_west) * ($tile_north - $tile_south)}]
  set expected [expr {[llength $columns] * 2.0 * $gap * ($tile_north - $tile_south)}]
  if {abs($closed - $expected) > 1} {
    fail [format "M7 over %s is closed on %.2f%% of it, the power columns take %.2f%%" [$inst getName] \
      [expr {100.0 * $closed / $area}] [expr {100.0 * $expected / $area}]]
  }
  set closed_total [expr {$closed_total + $closed}]
  set tile_total [expr {$tile_total + $area}]
}
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles in the layout, not 8"
}
set outside 0.0
foreach box $m7 {
  set area [overlap $box $die_box]
  foreach tile $tiles {
    set area [expr {$area - [overlap $box $tile]}]
  }
  set outside [expr {$outside + $area}]
}
if {abs($outside - ($die_area - $tile_total)) > 1} {
  fail [format "M7 outside the tiles is closed on %.2f%% of its area" [expr {100.0 * $outside / ($die_area - $tile_total)}]]
}
puts [format "check_abstract: M7 open on %.1f%% of the tiles, closed on the spine and channels" \
  [expr {100.0 * (1.0 - $closed_total / $tile_total)}]]

# LAYOUT SHAPES
# Every wire and via of the layout must stay hidden from the top: in front
# of the ports only a port's own wire, over a tile on M7 only the power
# columns, and on M8 and M9 only the supply straps.
# Columns do not overlap, so a shape can lie only in the last one that
# starts west of it.
set columns_at [dict create]
foreach box $m7 {
  foreach tile $tiles {
    if {[overlap $box $tile] > 0} {
      dict lappend columns_at [lindex $box 1] $box
      break
    }
  }
}
set column_starts [lsort -integer [dict keys $columns_at]]

set port_nets [dict create]
foreach bterm [$block getBTerms] {
  dict set port_nets [[$bterm getNet] getName] 1
}

# The straps reach a few nm past the outline, where the abstract ends.
proc check_shape {box net} {
  lassign $box layer x1 y1 x2 y2
  lassign $::die_box - a1 b1 a2 b2
  set box [list $layer [expr {max($x1, $a1)}] [expr {max($y1, $b1)}] [expr {min($x2, $a2)}] [expr {min($y2, $b2)}]]
  switch -- $layer {
    M1 - M2 - M3 - M4 - M5 - M6 {
      if {![dict exists $::depth $layer] || $y1 >= [dict get $::depth $layer]} {
        return
      }
      set open 0
      foreach window [dict get $::windows $layer] {
        if {[overlap $box $window] > 0} {
          set open 1
          break
        }
      }
      if {!$open} {
        return
      }
      # Only the span along the edge counts, so the pin is stretched north.
      set own [expr {[dict exists $::pin_boxes $net] ? [dict get $::pin_boxes $net] : {}}]
      if {![dict exists $::port_nets $net] || ![inside $box [lmap pin $own { lreplace $pin 4 4 $y2 }]]} {
        fail "$layer of $net at [lmap value [lrange $box 1 end] { um $value }] lies in a window in front of the ports, off its own pin"
      }
      incr ::shapes_at_ports
    }
    M7 {
      foreach tile $::tiles {
        if {[overlap $box $tile] > 0} {
          set index [lsearch -sorted -integer -bisect $::column_starts $x1]
          if {$index < 0 || ![inside $box [dict get $::columns_at [lindex $::column_starts $index]]]} {
            fail "M7 of $net at [lmap value [lrange $box 1 end] { um $value }] lies over a tile outside the obstructions"
          }
          incr ::shapes_over_tiles
          break
        }
      }
    }
    M8 - M9 {
      if {![dict exists $::pin_boxes $net] || ![inside $box [dict get $::pin_boxes $net]]} {
        fail "$layer of $net at [lmap value [lrange $box 1 end] { um $value }] lies outside its supply pins"
      }
      incr ::shapes_on_straps
    }
  }
  incr ::shapes_checked
}

proc check_via {via x y net} {
  if {![info exists ::via_boxes($via)]} {
    set ::via_boxes($via) {}
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING"} {
        lappend ::via_boxes($via) [box_of $box]
      }
    }
  }
  foreach box $::via_boxes($via) {
    lassign $box layer x1 y1 x2 y2
    check_shape [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] $net
  }
}

foreach counter {shapes_checked shapes_at_ports shapes_over_tiles shapes_on_straps} {
  set $counter 0
}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        check_via $via {*}[$box getViaXY] $name
      } else {
        check_shape [box_of $box] $name
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        check_via [$shape getTechVia] {*}[$shape getViaXY] $name
      } else {
        check_shape [box_of $shape] $name
      }
    }
  }
}
if {$shapes_over_tiles == 0 || $shapes_on_straps == 0 || $shapes_at_ports == 0} {
  fail "the layout has no M7 shape over a tile, no shape on the straps or none at the ports"
}
puts "check_abstract: $shapes_checked wire and via shapes in the layout, all hidden:\
  $shapes_at_ports in front of the ports on their own pins, $shapes_over_tiles over the tiles in the power columns,\
  $shapes_on_straps on M8 and M9 in the supply pins"
