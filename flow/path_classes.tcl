source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLASS_SOURCE).odb $::env(CLASS_SOURCE).sdc
set spef $::env(RESULTS_DIR)/$::env(CLASS_SOURCE).spef
if {[string match 3_* $::env(CLASS_SOURCE)]} {
  estimate_parasitics -placement
} elseif {[file exists $spef]} {
  set_propagated_clock [all_clocks]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -global_routing
}

# PATH CLASSES
# Each class is a set of start and end points. The worst setup path of each
# class at the slow corner, in the order of the list, and the number of
# failing endpoints.
proc pins_of {patterns} {
  set pins {}
  foreach pattern $patterns {
    if {$pattern eq "inputs"} {
      set pins [concat $pins [all_inputs -no_clocks]]
    } elseif {$pattern eq "outputs"} {
      set pins [concat $pins [all_outputs]]
    } else {
      set pins [concat $pins [get_pins -quiet -hierarchical $pattern]]
    }
  }
  return $pins
}

if {$::env(DESIGN_NAME) eq "mve_tile"} {
  set classes {
    loop     {g_lane*.u_lane.u_adder_*/CLK g_lane*.u_lane.u_bank*/* g_lane*.u_lane.l*/CLK}   {g_lane*.u_lane.u_adder_*/D g_lane*.u_lane.u_bank*/* g_lane*.u_lane.written*/D}
    bypass   {g_lane*.u_lane.result_*/CLK g_lane*.u_lane.written_*/CLK}                      {g_lane*.u_lane.u_adder_*/D}
    counters {u_saturation_counter.*/CLK u_drain.u_wait_counter.*/CLK u_ring_node.*/CLK}     {u_saturation_counter.*/D u_drain.u_wait_counter.*/D u_ring_node.*/D}
    mac      {*/CLK}                                                                          {g_mac*.u_mac.*/D}
    ports    {inputs}                                                                         {*/D outputs}
    outputs  {*/CLK}                                                                          {outputs}
  }
} else {
  set classes {
    stations  {*/CLK}      {u_station_r*/D u_tile_*/*}
    res_ready {inputs}     {u_result_collector.*/D}
    ports     {inputs}     {*/D}
    outputs   {*/CLK}      {outputs}
    ring      {u_ring_master.*/CLK} {u_ring_master.*/D}
  }
}

set report [open $::env(REPORTS_DIR)/$::env(CLASS_SOURCE)_classes.txt w]
puts $report [format "%-10s %10s %8s  %s" class slack_ns failing worst_path]
foreach {name from to} $classes {
  set from_pins [pins_of $from]
  set to_pins [pins_of $to]
  if {$name eq "res_ready"} {
    set from_pins [get_ports res_ready]
  }
  if {[llength $from_pins] == 0 || [llength $to_pins] == 0} {
    puts $report [format "%-10s %10s %8s  %s" $name none - "no pins match"]
    continue
  }
  set paths [find_timing_paths -path_delay max -from $from_pins -to $to_pins -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts $report [format "%-10s %10s %8s  %s" $name none - "no timed path"]
    continue
  }
  set worst [lindex $paths 0]
  set failing 0
  foreach path $paths {
    if {[get_property $path slack] < 0} {
      incr failing
    }
  }
  set start [get_full_name [get_property $worst startpoint]]
  set end [get_full_name [get_property $worst endpoint]]
  puts $report [format "%-10s %10.4f %8d  %s -> %s" $name [expr {[get_property $worst slack] / 1000.0}] $failing $start $end]
}
close $report
