proc fail {message} {
  puts "flat_timing: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    fail "$name names no file, or an empty one: $path"
  }
  return $path
}

# RUN
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
if {$stage ni {routed placed}} {
  fail "FLAT_STAGE is routed or placed, not $stage"
}
set out_dir $::env(FLAT_DIR)
file mkdir $out_dir
set run ${mode}_$corner
set tiles {u_tile_w0 u_tile_e0 u_tile_w1 u_tile_e1 u_tile_w2 u_tile_e2 u_tile_w3 u_tile_e3}

# LIBRARIES
set libraries [regexp -all -inline {\S+} $::env(FLAT_LIBS)]
if {[llength $libraries] == 0} {
  fail "FLAT_LIBS names no library"
}
foreach library $libraries {
  if {![file isfile $library]} {
    fail "no library $library"
  }
  read_liberty $library
}

# NETLISTS
# The tile netlist defines mve_tile, so every tile instance of the engine
# links to the same gates. Only physical cells without timing may stay
# unlinked.
set tile_netlist [input_file TILE_NETLIST]
set engine_netlist [input_file ENGINE_NETLIST]
read_verilog $tile_netlist
read_verilog $engine_netlist
link_design mve_engine
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set reference [get_property $cell ref_name]
  if {[get_property $cell liberty_cell] in {NULL {}} && ![regexp {^(TAPCELL|FILLER|DECAP)} $reference]} {
    fail "cell $reference of [get_full_name $cell] has no library or module"
  }
}
foreach tile $tiles {
  if {[llength [get_cells -quiet $tile/*]] == 0} {
    fail "$tile is not linked to the tile netlist"
  }
}

# PARASITICS
# Each level has its own SPEF, the tile's read once for every instance. A
# driver that no file covers keeps only its pin loads. Drivers without a
# load have no wire to extract, so only loaded ones count as missing.
proc unannotated_drivers {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set drivers [dict create top {}]
  foreach tile $::tiles {
    dict set drivers $tile {}
  }
  foreach line [split $text "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    if {![regexp {^(u_tile_[ew][0-3])/} $name -> scope]} {
      set scope top
    }
    dict lappend drivers $scope $name
  }
  return $drivers
}

proc has_load {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 1
  }
  set net [get_nets -quiet -of_objects $pin]
  expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1}
}

set annotation {}
if {$stage eq "routed"} {
  set engine_spef [input_file ENGINE_SPEF]
  set tile_spef [input_file TILE_SPEF]
  set min_share [expr {[info exists ::env(FLAT_MIN_ANNOTATED)] ? $::env(FLAT_MIN_ANNOTATED) : 0.999}]
  set drivers [unannotated_drivers]
  read_spef $engine_spef
  foreach tile $tiles {
    read_spef -path $tile $tile_spef
  }

  # The count stops past the limit, so that a file of the wrong level does
  # not cost a look at every driver.
  set short {}
  dict for {scope names} [unannotated_drivers] {
    set total [llength [dict get $drivers $scope]]
    set limit [expr {int((1.0 - $min_share) * $total)}]
    set loaded 0
    set examples {}
    foreach name $names {
      if {[has_load $name]} {
        incr loaded
        if {[llength $examples] < 3} {
          lappend examples $name
        }
        if {$loaded > $limit} {
          break
        }
      }
    }
    set count [expr {$loaded > $limit ? "over $limit" : $loaded}]
    lappend annotation [format "  %-10s %7d drivers, %7d unannotated, loaded among them: %s %s" \
      $scope $total [llength $names] $count [join $examples " "]]
    if {$loaded > $limit} {
      lappend short $scope
    }
  }
  puts [join $annotation "\n"]
  if {[llength $short] > 0} {
    fail "the SPEF leaves more than [format %.1f [expr {100.0 * (1.0 - $min_share)}]]% of the drivers of [join $short {, }] without parasitics"
  }
  set basis "routed netlists, extracted parasitics, propagated clocks"
} else {
  set basis "ESTIMATE: placed netlists, no parasitics, ideal clocks"
}
puts "flat_timing: $run on $basis"

# CONSTRAINTS
# The port budgets follow the mean clock arrival once the tree is built.
if {$stage eq "routed"} {
  set ::clock_tree_built 1
}
read_sdc [input_file FLAT_SDC]
if {$stage eq "routed"} {
  set_propagated_clock [all_clocks]
}

# REGISTER GROUPS
# Engine registers keep flat names such as u_station_r0.trunk_op_act[3]$_DFF_P_.
# Spine segments end at D pins, so that scan paths into SI stay out of them.
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}

proc registers {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $::register_names [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

proc data_pins {patterns} {
  set pins {}
  foreach cell [registers $patterns] {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "name == D"]
  }
  return $pins
}

proc tile_pins {tiles names} {
  set pins {}
  foreach tile $tiles {
    foreach name $names {
      lappend pins {*}[get_pins -quiet $tile/$name]
    }
  }
  return $pins
}

# SEGMENTS
# Each segment is {bus segment row from throughs to}. A side is a list of
# registers or pins, or "-" where the segment leaves it open.
set segments {}
proc segment {bus name row from throughs to} {
  if {$throughs eq "-"} {
    set throughs {}
  }
  lappend ::segments [list $bus $name $row $from $throughs $to]
}

segment operand "E0 port to E1 head" - \
  [registers u_operand_buffer.port_*] - [data_pins u_operand_buffer.head_*]
segment codebook "port to head" - \
  [registers u_codebook_fanout.port_*] - [data_pins u_codebook_fanout.head_*]

foreach row {0 1 2 3} {
  set station u_station_r$row
  set row_tiles [list u_tile_w$row u_tile_e$row]

  segment operand "E1 head to E2 trunk" $row \
    [registers u_operand_buffer.*] - [data_pins $station.trunk_op_*]
  segment operand "E2 trunk to E3 row" $row \
    [registers $station.trunk_op_*] - [data_pins $station.row_op_*]
  segment operand "E3 row to E4 tile" $row \
    [registers $station.row_op_*] [list [tile_pins $row_tiles op_*]] -

  segment codebook "head to trunk" $row \
    [registers u_codebook_fanout.*] - [data_pins $station.trunk_cb_*]
  segment codebook "trunk to row" $row \
    [registers $station.trunk_cb_*] - [data_pins $station.row_cb_*]
  segment codebook "row to tile" $row \
    [registers $station.row_cb_*] [list [tile_pins $row_tiles cb_*]] -

  segment pull "collector to trunk" $row \
    [registers u_result_collector.res_pull*] - [data_pins $station.trunk_res_pull*]
  segment pull "trunk to row" $row \
    [registers $station.trunk_res_pull*] - [data_pins $station.row_res_pull*]
  segment pull "row to tile" $row \
    [registers $station.row_res_pull*] [list [tile_pins $row_tiles res_pull]] -

  segment result "tile to row" $row \
    - [list [tile_pins $row_tiles {res_valid res_data*}]] [data_pins "$station.row_res_valid* $station.row_res_data*"]
  segment result "row to trunk" $row \
    [registers "$station.row_res_valid* $station.row_res_data*"] - [data_pins "$station.trunk_res_valid* $station.trunk_res_data*"]
  segment result "trunk to capture" $row \
    [registers "$station.trunk_res_valid* $station.trunk_res_data*"] - [data_pins u_result_collector.capture_*]

  segment res_push "tile to row" $row \
    - [list [tile_pins $row_tiles res_push]] [data_pins $station.row_res_push*]
  segment res_push "row to trunk" $row \
    [registers $station.row_res_push*] - [data_pins $station.trunk_res_push*]
  segment res_push "trunk to collector" $row \
    [registers $station.trunk_res_push*] - [data_pins u_result_collector.push_seen*]

  segment drain_done "tile to row" $row \
    - [list [tile_pins $row_tiles drain_done]] [data_pins $station.row_drain_done*]
  segment drain_done "row to trunk" $row \
    [registers $station.row_drain_done*] - [data_pins $station.trunk_drain_done*]
  segment drain_done "trunk to issue" $row \
    [registers $station.trunk_drain_done*] - [data_pins u_operand_buffer.drain_done_seen*]

  segment core_reset "synchronizer to trunk" $row \
    [registers u_core_reset_sync.sync_stage2*] - [data_pins $station.trunk_core_reset_n*]
  segment core_reset "trunk to row" $row \
    [registers $station.trunk_core_reset_n*] - [data_pins $station.row_core_reset_n*]
  segment core_reset "row to tile" $row \
    [registers $station.row_core_reset_n*] [list [tile_pins $row_tiles rst_n]] -

  segment ring_reset "synchronizer to trunk" $row \
    [registers u_ring_reset_sync.sync_stage2*] - [data_pins $station.trunk_ring_reset_n*]
  segment ring_reset "trunk to row" $row \
    [registers $station.trunk_ring_reset_n*] - [data_pins $station.row_ring_reset_n*]
  segment ring_reset "row to tile" $row \
    [registers $station.row_ring_reset_n*] [list [tile_pins $row_tiles ring_rst_n]] -
}

# Ring hops run from the master's entry register through the tiles in ring
# order and back to its exit register. Each node's input is driven by the
# node before it alone, so a hop is named by the pins it enters.
set ring_in_pins {ring_in_valid ring_in_data*}
set ring_order {master u_tile_w0 u_tile_e0 u_tile_e1 u_tile_w1 u_tile_w2 u_tile_e2 u_tile_e3 u_tile_w3}
for {set hop 1} {$hop < [llength $ring_order]} {incr hop} {
  set target [lindex $ring_order $hop]
  segment ring "[lindex $ring_order [expr {$hop - 1}]] to $target" - \
    - [list [tile_pins $target $ring_in_pins]] -
}
segment ring "[lindex $ring_order end] to master" - \
  - [list [tile_pins [lindex $ring_order end] {ring_out_valid ring_out_data*}]] \
  [data_pins {u_ring_master.ring_out_valid* u_ring_master.ring_out_data*}]

# A side that matches nothing would widen the search to the whole design.
foreach item $segments {
  lassign $item bus name row from throughs to
  foreach side [list $from $to {*}$throughs] {
    if {[llength $side] == 0} {
      fail "$bus $name row $row: a side of the segment matches nothing"
    }
  }
}

# Segments are reported bus by bus, stage by stage and then by row.
set bus_order {operand codebook pull result res_push drain_done core_reset ring_reset ring}
set stage_order [dict create]
foreach item $segments {
  set key [lrange $item 0 1]
  if {![dict exists $stage_order $key]} {
    dict set stage_order $key [dict size $stage_order]
  }
}

proc segment_rank {item} {
  list [lsearch $::bus_order [lindex $item 0]] [dict get $::stage_order [lrange $item 0 1]]
}

proc compare_segments {first second} {
  lassign [segment_rank $first] first_bus first_stage
  lassign [segment_rank $second] second_bus second_stage
  if {$first_bus != $second_bus} {
    return [expr {$first_bus - $second_bus}]
  }
  expr {$first_stage - $second_stage}
}

set segments [lsort -command compare_segments $segments]

# WORST PATHS
proc worst_path {check from throughs to {group ""}} {
  set options [list -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 -sort_by_slack]
  if {$from ne "-"} {
    lappend options -from $from
  }
  foreach through $throughs {
    lappend options -through $through
  }
  if {$to ne "-"} {
    lappend options -to $to
  }
  if {$group ne ""} {
    lappend options -path_group [list $group]
  }
  set worst ""
  foreach path_end [find_timing_paths {*}$options] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

proc slack_ns {path_end} {
  format %.3f [expr {[$path_end slack] * 1e9}]
}

# Endpoints of a path group that miss, one path each
proc failing_ends {check group} {
  set ends [find_timing_paths -path_delay [expr {$check eq "setup" ? "max" : "min"}] -path_group [list $group] \
    -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set misses {}
  foreach path_end $ends {
    if {[$path_end slack] < 0} {
      lappend misses $path_end
    }
  }
  return $misses
}

# The slow corner gives setup and hold, the fast one hold alone.
set checks [expr {$corner eq "slow" ? {setup hold} : {hold}}]
set rows {}
set empty {}
set failing {}

foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  foreach check $checks {
    set path_end [worst_path $check - {} - $group]
    if {$path_end eq ""} {
      continue
    }
    set misses [failing_ends $check $group]
    foreach miss $misses {
      lappend failing [list $group $check [slack_ns $miss] [get_full_name [get_property $miss endpoint]]]
    }
    lappend rows [list all $group - $check [slack_ns $path_end] [llength $misses] \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}
if {[llength $rows] == 0} {
  fail "no path group has a path"
}
set clock_rows [llength $rows]

foreach item $segments {
  lassign $item bus name row from throughs to
  foreach check $checks {
    set path_end [worst_path $check $from $throughs $to]
    if {$path_end eq ""} {
      lappend empty "$bus $name row $row $check"
      lappend rows [list $bus $name $row $check none - - -]
      continue
    }
    lappend rows [list $bus $name $row $check [slack_ns $path_end] - \
      [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  }
}

# FEEDTHROUGHS
# Every tile input ends in a register and every output starts at one, so no
# path may pass an input pin and then an output pin of the same tile.
set feedthroughs {}
foreach tile $tiles {
  set inputs [get_pins -quiet $tile/* -filter "direction == input"]
  set outputs [get_pins -quiet $tile/* -filter "direction == output"]
  set paths [find_timing_paths -unconstrained -path_delay max -through $inputs -through $outputs -group_path_count 1]
  foreach path_end $paths {
    lappend feedthroughs "$tile: [get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
  }
}

# TABLE
proc csv_field {value} {
  if {[regexp {[,"]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

set parasitics [expr {$stage eq "routed" ? "extracted" : "none"}]
set csv [open $out_dir/$run.csv w]
puts $csv "mode,corner,stage,parasitics,bus,segment,row,check,slack_ns,failing_endpoints,startpoint,endpoint"
foreach item $rows {
  puts $csv [join [lmap field [list $mode $corner $stage $parasitics {*}$item] { csv_field $field }] ,]
}
close $csv

# REPORT
set report [open $out_dir/$run.txt w]
puts $report "Flat timing of mve_engine, mode $mode, corner $corner"
puts $report "Basis: $basis"
puts $report "Constraints: $::env(FLAT_SDC)"
puts $report "Engine netlist: $engine_netlist"
puts $report "Tile netlist: $tile_netlist (8 instances)"
if {$stage eq "routed"} {
  puts $report "Engine SPEF: $engine_spef"
  puts $report "Tile SPEF: $tile_spef (read with -path for each instance)"
  puts $report "\nAnnotation"
  puts $report [join $annotation "\n"]
}
puts $report "\nWorst slack per path group (ns)"
foreach item [lrange $rows 0 [expr {$clock_rows - 1}]] {
  lassign $item bus group row check slack count startpoint endpoint
  puts $report [format "  %-12s %-6s %9s  %6s failing  %s -> %s" $group $check $slack $count $startpoint $endpoint]
}
puts $report "\nFeedthroughs: [expr {[llength $feedthroughs] == 0 ? "none" : [join $feedthroughs "; "]}]"
if {$stage eq "routed"} {
  puts $report "\nClock arrival at the tile pins (ps, latest rise)"
  foreach tile $tiles {
    set core [get_property [get_pins $tile/clk] arrival_max_rise]
    set ring [get_property [get_pins $tile/ring_clk] arrival_max_rise]
    puts $report [format "  %-10s clk %7.1f  ring_clk %7.1f  ring_clk after clk %6.1f" $tile $core $ring [expr {$ring - $core}]]
  }
}
puts $report "\nSpine bus segments (ns)"
foreach item [lrange $rows $clock_rows end] {
  lassign $item bus name row check slack count startpoint endpoint
  puts $report [format "  %-10s %-22s %-5s %-6s %9s  %s -> %s" $bus $name $row $check $slack $startpoint $endpoint]
}
puts $report "\nFailing endpoints (ns)"
foreach miss $failing {
  puts $report [format "  %-12s %-6s %9s  %s" {*}$miss]
}
close $report

# Worst paths in full
foreach check $checks {
  set path_end [worst_path $check - {} -]
  puts "flat_timing: $run worst $check [slack_ns $path_end] ns at [get_full_name [get_property $path_end endpoint]]"
  report_checks -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 -fields {slew cap} >> $out_dir/$run.txt
}

if {[llength $empty] > 0} {
  fail "[llength $empty] segments have no path: [join $empty {; }]"
}
if {[llength $feedthroughs] > 0} {
  fail "[llength $feedthroughs] tiles pass a signal from an input to an output: [join $feedthroughs {; }]"
}

# A miss at any endpoint fails the run. The table and report above list them.
if {[llength $failing] > 0} {
  set worst_miss [lindex [lsort -real -index 2 $failing] 0]
  fail "$run: [llength $failing] endpoints miss, worst [lindex $worst_miss 1] [lindex $worst_miss 2] ns in group [lindex $worst_miss 0] at [lindex $worst_miss 3]"
}
