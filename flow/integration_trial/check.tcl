package require json

proc fail {message} {
  puts "integration_trial: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    fail "$name names no file"
  }
  return $::env($name)
}

# Findings are all listed before the check fails.
set problems 0
proc problem {message} {
  incr ::problems
  if {$::problems <= 40} {
    puts "integration_trial: $message"
  }
}

# ROUTER REPORT
# The router writes the report at its end, empty when no violation is left.
set report [read [open [input_file TRIAL_DRC]]]
set violations [regexp -all {violation type:} $report]
set kinds [dict create]
foreach {- kind layer} [regexp -all -inline {violation type: ([^\n]*)\n[^\n]*\n[^\n]* on Layer (\S+)} $report] {
  dict incr kinds "$kind on $layer"
}
if {[tcl::mathop::+ 0 {*}[dict values $kinds]] != $violations || ($violations == 0 && [string trim $report] ne "")} {
  fail "the router's report lists $violations violations in a form that cannot be read"
}
dict for {kind count} $kinds {
  problem "the router left $count violations of $kind"
}
puts "integration_trial: $violations violations in the router's report"

# TRIAL LAYOUT
read_lef [input_file TRIAL_TECH_LEF]
read_lef [input_file TRIAL_ABSTRACT]
read_def [input_file TRIAL_DEF]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set plan [json::json2dict [read [open [input_file TRIAL_FLOORPLAN]]]]

set engines [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq $::env(TRIAL_MACRO) ? $inst : [continue]}
}]
if {[llength $engines] != 1} {
  fail "the trial holds [llength $engines] instances of $::env(TRIAL_MACRO), not one"
}
set engine [lindex $engines 0]
set master [$engine getMaster]
if {[$engine getOrient] ne "R0"} {
  fail "the engine is placed [$engine getOrient], not R0"
}
lassign [$engine getLocation] origin_x origin_y

proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}

proc where {box} {
  lassign $box layer x1 y1 x2 y2
  return "$layer ([um $x1] [um $y1]) ([um $x2] [um $y2])"
}

# Boxes are lists {layer x1 y1 x2 y2} in database units.
proc box_of {object} {
  list [[$object getTechLayer] getName] [$object xMin] [$object yMin] [$object xMax] [$object yMax]
}

proc moved {box} {
  lassign $box layer x1 y1 x2 y2
  list $layer [expr {$x1 + $::origin_x}] [expr {$y1 + $::origin_y}] [expr {$x2 + $::origin_x}] [expr {$y2 + $::origin_y}]
}

# Distance between two boxes of one layer, 0 where they touch or overlap.
proc distance {a b} {
  lassign $a - x1 y1 x2 y2
  lassign $b - a1 b1 a2 b2
  set dx [expr {max($a1 - $x2, $x1 - $a2, 0)}]
  set dy [expr {max($b1 - $y2, $y1 - $b2, 0)}]
  expr {hypot($dx, $dy)}
}

# Metal patches, which the router writes as RECT, are left out by the
# wire's path iterator, so they are read from the DEF text. The section is
# cut out by plain search, because a non-greedy regexp over the whole DEF
# takes hours in Tcl.
set def_text [read [open $::env(TRIAL_DEF)]]
set nets_start [string first "\nNETS " $def_text]
set nets_end [string first "\nEND NETS" $def_text [expr {max($nets_start, 0)}]]
if {$nets_start < 0 || $nets_end < 0} {
  fail "the DEF has no NETS section"
}
set nets_text [string range $def_text $nets_start $nets_end]
set patches [dict create]
set patch_count 0
foreach entry [lrange [split [string map [list "\n    - " \x01] $nets_text] \x01] 1 end] {
  set name [lindex [split $entry] 0]
  foreach {- layer x y x1 y1 x2 y2} [regexp -all -inline \
      {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $entry] {
    if {[$block findNet $name] eq "NULL"} {
      fail "a patch in the DEF belongs to $name, which is no net of the trial"
    }
    dict lappend patches $name [list [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]]
    incr patch_count
  }
}
if {$patch_count != [regexp -all {RECT \(} $nets_text]} {
  fail "the DEF has [regexp -all {RECT \(} $nets_text] patches, of which $patch_count could be read"
}

# Every routing shape of a net's wire, each via as one list of boxes.
proc wire_shapes {net} {
  set shapes [expr {[dict exists $::patches [$net getName]] ? [dict get $::patches [$net getName]] : {}}]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set boxes {}
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getType] eq "ROUTING"} {
            lassign [box_of $box] layer x1 y1 x2 y2
            lappend boxes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
          }
        }
        lappend shapes $boxes
      } else {
        lappend shapes [list [box_of $shape]]
      }
    }
  }
  return $shapes
}

proc touch {a b} {
  foreach one $a {
    foreach other $b {
      if {[lindex $one 0] eq [lindex $other 0] && [distance $one $other] == 0} {
        return 1
      }
    }
  }
  return 0
}

# Whether the wire joins the first group of pin boxes to the second.
proc joins {shapes from to} {
  set groups [list $from $to {*}$shapes]
  set pending {}
  for {set index 1} {$index < [llength $groups]} {incr index} {
    lappend pending $index
  }
  set queue {0}
  while {[llength $queue] > 0} {
    set queue [lassign $queue index]
    set left {}
    foreach other $pending {
      if {![touch [lindex $groups $index] [lindex $groups $other]]} {
        lappend left $other
      } elseif {$other == 1} {
        return 1
      } else {
        lappend queue $other
      }
    }
    set pending $left
  }
  return 0
}

# KEEP-OUTS
# The engine's obstructions and pins, and the power columns of the
# floorplan, which hold the engine's real M7 pads. They are kept in bins of
# 1 um along x, each bin with the keep-outs that come within a spacing of it.
set bin [ord::microns_to_dbu 1.0]
set keepouts [dict create]
proc spacing {layer} {
  [[[ord::get_db] getTech] findLayer $layer] getSpacing
}

proc keep_out {box label net} {
  lassign $box layer x1 - x2 -
  set spacing [spacing $layer]
  for {set index [expr {($x1 - $spacing) / $::bin}]} {$index <= ($x2 + $spacing) / $::bin} {incr index} {
    dict lappend ::keepouts "$layer $index" [list $box $label $net]
  }
}

foreach box [$master getObstructions] {
  keep_out [moved [box_of $box]] "an obstruction of the engine" ""
}
foreach mterm [$master getMTerms] {
  set net [[$engine findITerm [$mterm getName]] getNet]
  set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      keep_out [moved [box_of $box]] "the engine's pin [$mterm getName]" $net_name
    }
  }
}

set gap [ord::microns_to_dbu [dict get $plan noc_gap]]
lassign [lmap value [dict get $plan tile_size] { ord::microns_to_dbu $value }] tile_width tile_height
set tiles [dict create]
dict for {tile place} [dict get $plan tiles] {
  lassign $place x y orientation
  set west [expr {[ord::microns_to_dbu $x] + $origin_x}]
  set south [expr {[ord::microns_to_dbu $y] + $origin_y}]
  dict set tiles $tile [list $west $south [expr {$west + $tile_width}] [expr {$south + $tile_height}]]
  foreach offset [dict get $plan power_columns] {
    set offset [ord::microns_to_dbu $offset]
    set center [expr {$orientation eq "MY" ? $west + $tile_width - $offset : $west + $offset}]
    keep_out [list M7 [expr {$center - $gap}] $south [expr {$center + $gap}] [expr {$south + $tile_height}]] \
      "the power column of $tile at x = [um $center]" ""
  }
}

proc check_clear {boxes net} {
  foreach box $boxes {
    set layer [lindex $box 0]
    if {![regexp {^M\d$} $layer]} {
      continue
    }
    set spacing [spacing $layer]
    set seen {}
    for {set index [expr {[lindex $box 1] / $::bin}]} {$index <= [lindex $box 3] / $::bin} {incr index} {
      if {![dict exists $::keepouts "$layer $index"]} {
        continue
      }
      foreach entry [dict get $::keepouts "$layer $index"] {
        lassign $entry other label owner
        if {$owner eq $net || $entry in $seen} {
          continue
        }
        lappend seen $entry
        if {[distance $box $other] < $spacing} {
          problem "$net at [where $box] comes within [um $spacing] um of $label"
          return 0
        }
      }
    }
  }
  return 1
}

proc all_clear {shapes net} {
  foreach boxes $shapes {
    if {![check_clear $boxes $net]} {
      return 0
    }
  }
  return 1
}

# ENGINE PORTS
# Every signal port must be joined to a top pin by routed wire.
set ports 0
set routed 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$mterm getName]
  set net [[$engine findITerm $name] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
    problem "the port $name has no net of its own to a top pin"
    continue
  }
  set engine_pin {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend engine_pin [moved [box_of $box]]
    }
  }
  set top_pin {}
  foreach bpin [[lindex [$net getBTerms] 0] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend top_pin [box_of $box]
    }
  }
  set shapes [wire_shapes $net]
  if {![joins $shapes $top_pin $engine_pin]} {
    problem "the port $name is not routed to its top pin"
    continue
  }
  if {[all_clear $shapes [$net getName]]} {
    incr routed
  }
}
puts "integration_trial: $routed of $ports engine ports routed to their top pins and clear of the engine's other shapes"

# NOC STAND-IN
# Each stand-in net must be one straight M7 wire on the track of its pins,
# over its tile from two pitches inside the south edge to two pitches inside
# the north edge.
set pitch [[$tech findLayer M7] getPitch]
set used [dict create]
set noc_nets 0
foreach net [$block getNets] {
  if {![regexp {^noc_(.+)_\d+$} [$net getName] - tile]} {
    continue
  }
  incr noc_nets
  if {![dict exists $tiles $tile]} {
    problem "[$net getName] names no tile of the floorplan"
    continue
  }
  set pins [lmap bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [box_of $box]
      }
    }
    set boxes
  }]
  if {[llength $pins] != 2} {
    problem "[$net getName] has [llength $pins] pins, not two"
    continue
  }
  lassign [lindex $pins 0 0] - track_west - track_east -
  lassign [dict get $tiles $tile] tile_west tile_south tile_east tile_north
  set shapes [wire_shapes $net]
  set straight [expr {[llength $shapes] > 0}]
  set bottom $tile_north
  set top $tile_south
  foreach boxes [concat $shapes $pins] {
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {$layer ne "M7" || $x1 < $track_west || $x2 > $track_east || $x1 < $tile_west || $x2 > $tile_east} {
        set straight 0
      }
      set bottom [expr {min($bottom, $y1)}]
      set top [expr {max($top, $y2)}]
    }
  }
  if {$bottom > $tile_south + 2 * $pitch || $top < $tile_north - 2 * $pitch} {
    set straight 0
  }
  if {!$straight || ![joins $shapes {*}$pins]} {
    problem "[$net getName] is not one straight M7 wire across $tile between its pins"
    continue
  }
  if {[all_clear $shapes [$net getName]]} {
    dict lappend used $tile $track_west
  }
}

# M7 tracks across each tile, against the tracks of the tile's width.
set clear_nets 0
foreach tile [dict keys $tiles] {
  set count [expr {[dict exists $used $tile] ? [llength [lsort -unique [dict get $used $tile]]] : 0}]
  if {$count == 0} {
    problem "no M7 track is used across $tile"
  }
  puts "integration_trial: $count M7 tracks used across $tile, of [expr {$tile_width / $pitch}] across its width"
  incr clear_nets $count
}
puts "integration_trial: $clear_nets of $noc_nets stand-in nets straight on M7 and clear of the engine's obstructions,\
  pins and power columns"

if {$problems > 0} {
  fail "fail, with $problems findings"
}
puts "integration_trial: pass"
