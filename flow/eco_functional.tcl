source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_START)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set started [clock seconds]
set report [open $::env(REPORTS_DIR)/7_eco1.txt w]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Worst slack of each corner, in ps, into the stage's report.
proc record_slack {step} {
  set fields {}
  foreach scene [sta::get_scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e12}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e12}]
    lappend fields [format "%s setup %.1f hold %.1f" [$scene name] $setup $hold]
  }
  puts $::report [format "%-22s %s" $step [join $fields {, }]]
  flush $::report
  puts "Slack $step: [join $fields {, }]"
}

proc worst_slack {side} {
  set worst 1e30
  foreach scene [sta::get_scenes] {
    set worst [expr {min($worst, [sta::worst_slack_scene $scene $side] * 1e12)}]
  }
  return $worst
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

# Timing takes an extraction by way of a SPEF file.
proc extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OBJECTS_DIR)/7_eco1.spef
  read_spef $::env(OBJECTS_DIR)/7_eco1.spef
}

# START CELLS
# Every cell but the fill, with its place, status and dont_touch flag as
# the routed tile had them.
set start_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    continue
  }
  lappend start_cells [list $inst [$inst getName] [$inst getLocation] [$inst getPlacementStatus] [$inst isDoNotTouch] \
    [[$inst getMaster] getName]]
}
puts $report "start cells            [llength $start_cells]"

# Start cells hold their places while new cells are legalized among them.
proc place_new_cells {} {
  foreach cell $::start_cells {
    [lindex $cell 0] setPlacementStatus LOCKED
  }
  detailed_placement
  foreach cell $::start_cells {
    [lindex $cell 0] setPlacementStatus [lindex $cell 3]
  }
  check_placement -verbose
}

# FUNCTIONAL CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(ECO_START)/6_final.sdc
set_propagated_clock [all_clocks]
extract
record_slack "start func"

# Margins go no further than the routed tile's own slack, so that paths the
# ECO did not touch need no repair.
set setup_margin [expr {min($::env(SETUP_SLACK_MARGIN), max(0.0, [worst_slack max]))}]
set hold_margin [expr {min($::env(HOLD_SLACK_MARGIN), max(0.0, [worst_slack min]))}]
puts $report [format "func margins           setup %.1f hold %.1f" $setup_margin $hold_margin]

# CLOCK DOMAINS
# The clock port of each start flop, through the buffers and inverters of
# the tree. A flop behind a clock gate gets none, so new flops never join a
# gated leaf.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {}
set ports [dict create]
foreach cell $start_cells {
  set inst [lindex $cell 0]
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set name [$clock_net getName]
  if {![dict exists $ports $name]} {
    dict set ports $name [clock_port $clock_net]
  }
  lappend flops [list $inst [dict get $ports $name] [center $inst]]
}

# SCAN CHAINS
# The scan input that a net reaches through buffers and inverters alone:
# the next flop's SI, or the input of a scan output's buffer. Timing repair
# put inverter pairs on some links.
proc next_link {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        return $iterm
      }
      if {[string match scan_out_buffer_* [$inst getName]]} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return NULL
}

proc trace_chains {} {
  set chains [dict create]
  set block [ord::get_db_block]
  for {set chain 0} {$chain < 8} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set flops {}
    while {1} {
      set link [next_link $net]
      if {$link eq "NULL"} {
        error "Scan chain $chain breaks after [llength $flops] flops"
      }
      set inst [$link getInst]
      if {![string match SDF* [[$inst getMaster] getName]]} {
        break
      }
      if {[llength $flops] > 10000} {
        error "Scan chain $chain does not end"
      }
      lappend flops $inst
      set net [[$inst findITerm QN] getNet]
    }
    dict set chains $chain $flops
  }
  return $chains
}

set chains [trace_chains]
set chain_of [dict create]
dict for {chain members} $chains {
  foreach inst $members {
    dict set chain_of $inst $chain
  }
}
puts $report "scan chains at start   [join [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}] { }]"

# EDITS
# The cones come from the edit script that the cone copy wrote. New cells
# start at the mean place of the nets they join, for the choice of clock
# leaf and scan neighbour, and are legalized afterwards.
remove_fillers
global_route -start_incremental
source $::env(ECO_EDITS)

for {set round 0} {$round < 8} {incr round} {
  foreach inst $eco_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set others {}
      set driver {}
      foreach other [$net getITerms] {
        set owner [$other getInst]
        if {$owner ne $inst && [$owner isPlaced]} {
          lappend others [center $owner]
          if {[$other isOutputSignal]} {
            set driver [center $owner]
          }
        }
      }
      if {[llength $others] > 10 && $driver ne {}} {
        set others [list $driver]
      }
      if {[llength $others] > 0} {
        lappend points [list [::tcl::mathop::+ {*}[lmap point $others {lindex $point 0}]] \
          [::tcl::mathop::+ {*}[lmap point $others {lindex $point 1}]] [llength $others]]
      }
    }
    if {[llength $points] > 0} {
      set x 0.0
      set y 0.0
      foreach point $points {
        set x [expr {$x + [lindex $point 0] / double([lindex $point 2])}]
        set y [expr {$y + [lindex $point 1] / double([lindex $point 2])}]
      }
      set width [[$inst getMaster] getWidth]
      $inst setLocation [expr {round($x / [llength $points]) - $width / 2}] [expr {round($y / [llength $points])}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $eco_cells {
  if {![$inst isPlaced]} {
    error "New cell [$inst getName] joins no placed cell"
  }
}

# Each new flop takes the clock leaf and scan enable of the nearest start
# flop of its clock, and follows that flop in its scan chain. A flop that
# would end a chain as a synchronizer's first stage goes ahead of it.
set touched $eco_touched_nets
set scan_enable_nets {}
foreach register $eco_registers {
  lassign $register inst port
  set place [center $inst]
  set nearest {}
  set best 1e30
  set nearest_chained {}
  set best_chained 1e30
  foreach flop $flops {
    lassign $flop other other_port other_place
    if {$other_port ne $port} {
      continue
    }
    set gap [distance $place $other_place]
    if {$gap < $best} {
      set best $gap
      set nearest $other
    }
    if {$gap < $best_chained && [dict exists $chain_of $other]} {
      set best_chained $gap
      set nearest_chained $other
    }
  }
  if {$nearest eq {} || $nearest_chained eq {}} {
    error "No start flop on $port for [$inst getName]"
  }

  set clock_net [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock_net
  set scan_enable_net [[$nearest findITerm SE] getNet]
  [$inst findITerm SE] connect $scan_enable_net
  lappend touched $clock_net $scan_enable_net

  set link [next_link [[$nearest_chained findITerm QN] getNet]]
  if {$link eq "NULL"} {
    error "No scan link after [$nearest_chained getName]"
  }
  if {[string match scan_out_buffer_* [[$link getInst] getName]] && [string match *sync_stage1* [$inst getName]]} {
    set link [$nearest_chained findITerm SI]
  }
  set link_net [$link getNet]
  [$inst findITerm SI] connect $link_net
  $link disconnect
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $output
  }
  $link connect $output
  lappend touched $link_net $output
  dict set chain_of $inst [dict get $chain_of $nearest_chained]
  puts $report "new flop               [$inst getName] on [$clock_net getName], after [$nearest_chained getName] in chain [dict get $chain_of $inst]"
}

set chains [trace_chains]
set lengths [lmap chain [dict keys $chains] {llength [dict get $chains $chain]}]
puts $report "scan chains after ECO  [join $lengths { }]"
foreach {chain members} $chains {
  set last [lindex $members end]
  if {[string match *sync_stage1* [$last getName]]} {
    error "Scan chain $chain ends on [$last getName]"
  }
}
puts $report "cells added            [llength $eco_cells]"
write_db $::env(RESULTS_DIR)/7_1_edits.odb

# PLACEMENT
place_new_cells
write_db $::env(RESULTS_DIR)/7_2_placed.odb

# ROUTING
# Wires of every net whose pins changed go, and the router draws them anew
# around the rest.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
    incr unrouted
  }
}
puts $report "nets rerouted          $unrouted, of which [llength $touched] start nets with new pins"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $::env(REPORTS_DIR)/7_eco1_drc.rpt]
puts $report "route violations       $violations"
if {$violations > 0} {
  error "The ECO route left $violations violations"
}
write_db $::env(RESULTS_DIR)/7_3_routed.odb

# FUNCTIONAL TIMING REPAIR
# Start cells are dont_touch, so the repair sizes and buffers the new logic
# and its nets alone, and the clock tree stays as it is.
extract
record_slack "routed func"
foreach cell $start_cells {
  [lindex $cell 0] setDoNotTouch 1
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
place_new_cells
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_func_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $::env(REPORTS_DIR)/7_eco1_func_drc.rpt]
if {$violations > 0} {
  error "The functional repair's route left $violations violations"
}
extract
record_slack "repaired func"

# SHIFT MODE TIMING REPAIR
# A new mode takes the place of the functional one, as in the hold ECO.
set_mode shift
read_sdc $::env(ECO_SHIFT_SDC)
read_sdc $::env(ECO_EXTRA_SDC)
set_propagated_clock [all_clocks]
extract
record_slack "routed shift"
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
place_new_cells
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco1_shift_drc.rpt -droute_end_iter 64 -verbose 1
set violations [route_violations $::env(REPORTS_DIR)/7_eco1_shift_drc.rpt]
if {$violations > 0} {
  error "The shift mode repair's route left $violations violations"
}
foreach cell $start_cells {
  [lindex $cell 0] setDoNotTouch [lindex $cell 4]
}
write_db $::env(RESULTS_DIR)/7_4_repaired.odb
extract
record_slack "repaired shift"

# START CELLS KEPT
set moved 0
set removed 0
set resized 0
foreach cell $start_cells {
  lassign $cell inst name location status dont_touch master
  set found [$block findInst $name]
  if {$found eq "NULL"} {
    incr removed
    puts "Start cell $name was removed"
  } elseif {[$found getLocation] ne $location} {
    incr moved
    puts "Start cell $name moved"
  } elseif {[[$found getMaster] getName] ne $master} {
    incr resized
    puts "Start cell $name was resized"
  }
}
puts $report "start cells removed    $removed"
puts $report "start cells moved      $moved"
puts $report "start cells resized    $resized"
if {$removed > 0 || $moved > 0 || $resized > 0} {
  error "$removed start cells removed, $moved moved and $resized resized"
}
set added [expr {[llength [$block getInsts]] - [llength $start_cells]}]
puts $report "cells added in all     $added"

# FILL AND RESULTS
# The database goes on as the fill stage of its own variant, with the
# functional constraints, and the stock final report and GDS steps take it
# from there.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/7_eco1_final_drc.rpt
set violations [route_violations $::env(REPORTS_DIR)/7_eco1_final_drc.rpt]
puts $report "final violations       $violations"
if {$violations > 0} {
  error "The filled database has $violations violations"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_START)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts $report "run time               [expr {[clock seconds] - $started}] s"
close $report
