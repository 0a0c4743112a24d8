source $::env(FLOORPLAN_DIR)/spares.tcl

set block [ord::get_db_block]
set db [ord::get_db]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "Spare cells: no net on port $port"
  }
  return [$bterm getNet]
}

# LOGIC
# Standard cells that global placement has placed, with their centres, for
# the queries and the grid.
set logic {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  lappend logic [list [plain_name $inst] {*}[center $inst]]
}

# OCCUPIED SITES
# Fixed cells, and macros with their row halo, which the tie cells must not
# overlap.
set occupied {}
set halo [ord::microns_to_dbu $::spare_macro_halo]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend occupied [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}} {
    lappend occupied [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc free {occupied x0 y0 x1 y1} {
  foreach box $occupied {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# The free site nearest to a point, in the rows ordered by distance, for a
# cell of the given width.
proc nearest_site {block occupied x y width} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [expr {abs([$box yMin] - $y)}] $row]
  }
  set best {}
  foreach item [lsort -integer -index 0 $rows] {
    lassign $item distance row
    if {[llength $best] > 0 && $distance > [lindex $best 0]} {
      break
    }
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set height [expr {[$box yMax] - [$box yMin]}]
    set first [expr {[$box xMin] + max(0, ($x - [$box xMin]) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$first + $step * $site}] [expr {$first - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $width > [$box xMax]} {
          continue
        }
        set cost [expr {$distance + abs($candidate - $x)}]
        if {[llength $best] > 0 && $cost >= [lindex $best 0]} {
          continue
        }
        if {[free $occupied $candidate [$box yMin] [expr {$candidate + $width}] [expr {[$box yMin] + $height}]]} {
          set best [list $cost $candidate [$box yMin] [$row getOrient]]
        }
      }
    }
  }
  if {[llength $best] == 0} {
    error "Spare cells: no free site near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]"
  }
  return [lrange $best 1 end]
}

# PLANNED PLACES
# A query's instances are cut along the longer side of their spread into as
# many parts as the cluster has copies, and each part's median is a place.
# A station stage's cluster sits at its registers' median x in the middle of
# the stage's band, since the placement hook moves the registers there.
source $::env(FLOORPLAN_DATA)
set places {}
foreach cluster $::spare_clusters {
  lassign $cluster name pattern clock count band
  set points {}
  foreach item $logic {
    if {[regexp $pattern [lindex $item 0]]} {
      lappend points [lrange $item 1 2]
    }
  }
  if {[llength $points] < $count} {
    error "Spare cells: cluster $name found [llength $points] instances"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set total [llength $points]
  for {set part 0} {$part < $count} {incr part} {
    set slice [lrange $points [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
    set label [expr {$count == 1 ? $name : "${name}_$part"}]
    set y [median [lmap point $slice {lindex $point 1}]]
    if {$band ne ""} {
      if {![info exists ::floorplan_station_bands] || ![dict exists $::floorplan_station_bands $band]} {
        error "Spare cells: no station band $band for cluster $name"
      }
      lassign [dict get $::floorplan_station_bands $band] low high
      set y [ord::microns_to_dbu [expr {($low + $high) / 2.0}]]
    }
    lappend places [list $label $clock [median [lmap point $slice {lindex $point 0}]] $y [llength $slice]]
  }
}

# GRID
# Grid points with enough logic around them and no cluster near get one too.
if {[llength $::spare_grid] == 4} {
  lassign $::spare_grid step clock min_cells clear
  set step [ord::microns_to_dbu $step]
  set clear [ord::microns_to_dbu $clear]
  set core [$block getCoreArea]
  for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
      set near 0
      foreach place $places {
        if {abs([lindex $place 2] - $x) < $clear && abs([lindex $place 3] - $y) < $clear} {
          set near 1
        }
      }
      set count 0
      foreach item $logic {
        if {abs([lindex $item 1] - $x) < $step / 2 && abs([lindex $item 2] - $y) < $step / 2} {
          incr count
        }
      }
      if {!$near && $count >= $min_cells} {
        set column [expr {($x - [$core xMin]) / $step}]
        set row [expr {($y - [$core yMin]) / $step}]
        lappend places [list grid_${column}_$row $clock $x $y $count]
      }
    }
  }
}

# CLUSTERS
# The tie-low cell is fixed at the free site nearest the planned place, and
# the rest of the kit goes beside it for detailed placement to legalize.
# Logic spares have every input on the tie-low and no load. Spare flops take
# D from the tie-low, their clock from the domain's root net and their scan
# enable from scan_en. The scan stitch links them into a chain of their
# domain.
set tie_master [$db findMaster $::spare_tie]
set scan_enable [port_net $block scan_en]
set record [open $::env(SPARE_RECORD) w]
puts $record "{\n  \"level\": \"[$block getName]\",\n  \"clusters\": \["
set spare_count 0
set cluster_index 0
set kept {}
set kept_nets {}
foreach place $places {
  lassign $place name clock x y served
  lassign [nearest_site $block $occupied $x $y [$tie_master getWidth]] tie_x tie_y orient
  set tie [odb::dbInst_create $block $tie_master spare_${name}_tie]
  $tie setOrient $orient
  $tie setLocation $tie_x $tie_y
  $tie setPlacementStatus FIRM
  lappend kept $tie
  lappend occupied [list $tie_x $tie_y [expr {$tie_x + [$tie_master getWidth]}] [expr {$tie_y + [$tie_master getHeight]}]]
  set tie_net [odb::dbNet_create $block spare_${name}_tie_low]
  [$tie findITerm L] connect $tie_net
  lappend kept_nets $tie_net
  set clock_net [port_net $block $clock]
  set cells [list [$tie getName]]
  set offset [$tie_master getWidth]
  set level 0
  foreach item $::spare_kit {
    lassign $item master_name copies
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "Spare cells: no master $master_name"
    }
    set kind [string tolower [lindex [split $master_name _] 0]]
    for {set copy 0} {$copy < $copies} {incr copy} {
      set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$copy]
      $inst setLocation [expr {$tie_x + $offset}] [expr {$tie_y + $level * [$master getHeight]}]
      $inst setPlacementStatus PLACED
      lappend kept $inst
      set offset [expr {$offset + [$master getWidth]}]
      if {$offset > [ord::microns_to_dbu 3.0]} {
        set offset 0
        set level [expr {$level == 0 ? -1 : ($level < 0 ? -$level + 1 : -$level)}]
      }
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        set pin [$mterm getName]
        set iterm [$inst findITerm $pin]
        if {[$master isSequential]} {
          switch -- $pin {
            CLK {$iterm connect $clock_net}
            SE {$iterm connect $scan_enable}
            SI {}
            default {
              if {$pin ne $::spare_flop_data} {
                error "Spare cells: pin $pin of $master_name has no rule"
              }
              $iterm connect $tie_net
            }
          }
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells [$inst getName]
      incr spare_count
    }
  }
  incr spare_count
  set separator [expr {[incr cluster_index] < [llength $places] ? "," : ""}]
  puts $record "    {\"name\": \"$name\", \"clock\": \"$clock\", \"x\": [ord::dbu_to_microns $x], \"y\": [ord::dbu_to_microns $y],\
    \"serves\": $served, \"tie\": \"[$tie getName]\", \"cells\": \[[join [lmap cell $cells {string cat \" $cell \"}] {, }]\]}$separator"
}
puts $record "  \],\n  \"spare_cells\": $spare_count\n}"
close $record
puts "Spare cells: [llength $places] clusters, $spare_count cells"

source $::env(SPARE_PLACE_TCL)

# Timing repair must leave the spares and their ties as they are. The scan
# stitch above has linked the spare flops, so they can be closed now.
foreach inst $kept {
  $inst setDoNotTouch 1
}
foreach net $kept_nets {
  $net setDoNotTouch 1
}
