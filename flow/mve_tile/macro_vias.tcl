# M4 PADS ON THE MEMORY PINS
# The grid builder sizes the M4 pad of each via from an M5 strap down to a
# memory's M4 supply pin to the pin, 0.096 um tall. The rules forbid an M4
# width that is an even multiple of the least width (0.024 um), so each such
# via is replaced by a copy whose M4 pad is 0.072 um tall, about the same
# single row of cuts.
set block [ord::get_db_block]
set m4 [[ord::get_db_tech] findLayer M4]
set least [$m4 getWidth]
set replacements [dict create]
foreach via [$block getVias] {
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne $m4} {
      continue
    }
    set height [$box getDY]
    if {$height > $least && $height % (2 * $least) == 0} {
      dict set replacements [$via getName] $via
    }
  }
}

set shrink [expr {$least / 2}]
set copies [dict create]
dict for {name via} $replacements {
  set copy [odb::dbVia_create $block ${name}_odd]
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    set y1 [$box yMin]
    set y2 [$box yMax]
    if {$layer eq $m4} {
      incr y1 $shrink
      incr y2 -$shrink
    }
    odb::dbBox_create $copy $layer [$box xMin] $y1 [$box xMax] $y2
  }
  dict set copies $name $copy
}

set replaced 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set found {}
    foreach box [$swire getWires] {
      if {[$box isVia] && [$box getBlockVia] ne "NULL" && [dict exists $copies [[$box getBlockVia] getName]]} {
        lappend found $box
      }
    }
    foreach box $found {
      lassign [$box getViaXY] x y
      set copy [dict get $copies [[$box getBlockVia] getName]]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $copy $x $y $type
      incr replaced
    }
  }
}
puts "M4 pads on memory pins: $replaced vias of [dict size $replacements] kinds made 0.072 um tall"
