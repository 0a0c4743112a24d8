source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source $::env(ECO_EDITS)

set block [ord::get_db_block]
set started [clock seconds]
set report [open $::env(REPORTS_DIR)/7_eco2.txt w]

proc note {text} {
  puts $::report $text
  flush $::report
  puts $text
}

# Worst slack of each corner, in ps.
proc record_slack {step} {
  set fields {}
  foreach scene [sta::get_scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend fields [format "%s setup %.1f hold %.1f" [$scene name] $setup $hold]
  }
  note [format "%-22s %s" $step [join $fields {, }]]
}

# Worst slack, in ps, of the paths of a class at one corner, and the end
# point of that path.
proc class_slack {class side scene} {
  set paths [find_timing_paths {*}$class -path_delay $side -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "No timed path of class $class at $scene"
  }
  set worst [lindex $paths 0]
  return [list [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
}

# Setup at the slow corner and hold at the fast one, by path class: the
# changed end points, the loop's paths through the taps, and the level.
proc record_classes {step} {
  set results {}
  set classes [list changed [list -to $::changed_pins] loop [list -through $::tap_nets -to $::loop_pins]]
  foreach {name class} $classes {
    lassign [class_slack $class max slow] setup setup_end
    lassign [class_slack $class min fast] hold hold_end
    note [format "%-22s %-8s setup slow %7.1f (%s), hold fast %6.1f (%s)" $step $name $setup $setup_end $hold $hold_end]
    lappend results $name [list $setup $hold]
  }
  set setup [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e12}]
  set hold [expr {[sta::worst_slack_scene [sta::find_scene fast] min] * 1e12}]
  note [format "%-22s %-8s setup slow %7.1f, hold fast %6.1f" $step level $setup $hold]
  lappend results level [list $setup $hold]
  return $results
}

# Each changed end point, and the loop's worst setup path through each tap.
proc per_pin {step} {
  foreach pin $::changed_pins {
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0] slack]
    note [format "%-22s   %-60s setup %7.1f hold %6.1f" $step [get_full_name $pin] $setup $hold]
  }
  foreach net $::tap_nets {
    lassign [class_slack [list -through $net -to $::loop_pins] max slow] setup end
    note [format "%-22s   tap %-56s setup %7.1f (%s)" $step [get_full_name $net] $setup $end]
  }
}

# Violations in the router's own report, which lists each with a line
# "violation type".
proc route_violations {file} {
  if {![file exists $file]} {
    error "No DRC report $file"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
  if {$count == 0 && [file size $file] > 0} {
    error "Unread DRC report $file"
  }
  return $count
}

proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/7_eco2.spef
  read_spef $::env(OBJECTS_DIR)/7_eco2.spef
}

# Shapes of a net's wire, a segment by its layer and a via by its name.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set shapes {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    lappend shapes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  return [lsort $shapes]
}

# START CELLS AND WIRES
# Every cell, fill included, with its master, place, orientation and
# status, and the shapes of every net's wire.
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_wires [dict create]
foreach net [$block getNets] {
  dict set start_wires [$net getName] [wire_shapes $net]
}
note "start cells            [dict size $start_cells]"
note "start nets             [dict size $start_wires]"
note "net ceiling            $eco_net_ceiling"

# END POINTS AND CLASSES
# The changed end points are the saturated flops' D pins. The loop class is
# the paths through the taps to every other end point, which the taps' new
# load slows.
set changed_pins {}
foreach end_point $eco_end_points {
  lassign $end_point inst_name pin
  lappend changed_pins [get_pins [list $inst_name/$pin]]
}
set changed_names [lmap pin $changed_pins {get_full_name $pin}]
set tap_nets [get_nets $eco_taps]

# TIMING BEFORE
set ::clock_tree_built 1
read_sdc $::env(ECO_START)/6_final.sdc
set_propagated_clock [all_clocks]
extract
set loop_pins {}
foreach end [find_timing_paths -through $tap_nets -path_delay max -scenes slow -group_path_count 100000 \
    -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  if {[get_full_name $pin] ni $changed_names} {
    lappend loop_pins $pin
  }
}
note "changed end points     [llength $changed_pins]"
note "loop end points        [llength $loop_pins], through [llength $eco_taps] taps"
record_slack "start"
set before [record_classes "start"]
per_pin "start"

# EDITS
# Pins move onto the spares' new nets and the revision bits' other cells.
# The wires of every touched net go, and the router draws them anew among
# the rest, which it keeps.
global_route -start_incremental
eco_apply
set touched {}
foreach name $eco_touched_nets {
  set net [eco_net $name]
  lappend touched $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach name $eco_spares {
  if {![[eco_inst $name] isDoNotTouch]} {
    error "Spare $name lost its dont_touch flag"
  }
}
note "nets touched           [llength $touched]"

# Every used spare's pins must stand as the ECO's record has them, and the
# record file must name exactly these spares.
set stream [open $::env(ECO_RECORD)]
set recorded [lsort [regexp -all -inline {"cell": "[^"]*"} [read $stream]]]
close $stream
set edited [lsort [lmap {cell pins} $eco_record {string cat {"cell": "} [string map {\\ {}} $cell] {"}}]]
if {$recorded ne $edited} {
  error "$::env(ECO_RECORD) names other spares than the edits"
}
foreach {cell pins} $eco_record {
  set inst [eco_inst $cell]
  dict for {pin expected} $pins {
    set net [[$inst findITerm $pin] getNet]
    set name [expr {$net eq "NULL" ? "" : [string map {\\ {}} [$net getName]]}]
    if {$name ne $expected} {
      error "$cell/$pin is on '$name', the record has '$expected'"
    }
  }
}
note "spares as recorded     [expr {[llength $eco_record] / 2}]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco2_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $::env(REPORTS_DIR)/7_eco2_drc.rpt]
note "route violations       $violations"
if {$violations > 0} {
  error "The ECO route left $violations violations"
}

# CELLS KEPT
set changes 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    note "cell added             $name"
    incr changes
    continue
  }
  lassign [dict get $start_cells $name] master location orient status
  if {[[$inst getMaster] getName] ne $master} {
    note "cell resized           $name"
    incr changes
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
    note "cell moved             $name"
    incr changes
  }
}
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} {
    note "cell removed           $name"
    incr changes
  }
}
note "cells changed          $changes"
if {$changes > 0} {
  error "$changes cells were added, removed, moved or resized"
}

# NETS REROUTED
# A net is rerouted where any shape of its wire differs from the start. The
# layers of every shape that came or went are the layers that changed.
set rerouted {}
set layers [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  set shapes [wire_shapes $net]
  set old_shapes [expr {[dict exists $start_wires $name] ? [dict get $start_wires $name] : {}}]
  if {$shapes eq $old_shapes} {
    continue
  }
  lappend rerouted $name
  foreach shape [concat $shapes $old_shapes] {
    if {[lsearch -exact $shapes $shape] < 0 || [lsearch -exact $old_shapes $shape] < 0} {
      dict incr layers [lindex $shape 0]
    }
  }
}
set others {}
foreach name $rerouted {
  if {$name ni $eco_touched_nets} {
    lappend others $name
  }
}
note "nets rerouted          [llength $rerouted], of which [llength $others] untouched by the edits"
foreach name $others {
  note "  rerouted beside      $name"
}
note "layers changed         [join [lsort [dict keys $layers]] { }]"
foreach layer [lsort [dict keys $layers]] {
  note [format "  %-20s %d shapes" $layer [dict get $layers $layer]]
}
if {[llength $rerouted] > $eco_net_ceiling} {
  error "[llength $rerouted] nets rerouted, above the ceiling of $eco_net_ceiling"
}
foreach net $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    error "Touched net [$net getName] has no wire"
  }
}

# WHOLE LAYOUT CHECK
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/7_eco2_final_drc.rpt
set violations [route_violations $::env(REPORTS_DIR)/7_eco2_final_drc.rpt]
note "final violations       $violations"
if {$violations > 0} {
  error "The routed database has $violations violations"
}
set antennas [check_antennas]
note "antenna violations     $antennas"
if {$antennas > 0} {
  error "The routed database has $antennas antenna violations, which a metal-only change cannot mend with diodes"
}

# TIMING AFTER
# The ECO may make no path class fail, nor worsen one that failed at start.
extract
record_slack "routed"
set after [record_classes "routed"]
per_pin "routed"
set misses 0
foreach {name slacks} $after {
  lassign $slacks setup hold
  lassign [dict get $before $name] setup_before hold_before
  if {$setup < min(0.0, $setup_before) || $hold < min(0.0, $hold_before)} {
    note "timing miss            $name setup [format %.1f $setup] hold [format %.1f $hold]"
    incr misses
  }
}
if {$misses > 0} {
  error "$misses path classes miss timing after the ECO"
}

# RESULTS
# The database goes on as the fill stage of its own variant, with the
# functional constraints, and the stock final report and GDS steps take it
# from there.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
note "run time               [expr {[clock seconds] - $started}] s"
close $report
