proc fail {message} {
  puts "port_timing: $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
    fail "$name names no file, or an empty one"
  }
  return $::env($name)
}

# RUN
# The source is the engine's Liberty as a black box (model), the routed
# engine on the tile's Liberty as the model was written (engine), or both
# levels flat.
set source $::env(PORT_SOURCE)
set corner $::env(PORT_CORNER)
set reference [expr {[info exists ::env(PORT_REFERENCE)] ? $::env(PORT_REFERENCE) : "mean"}]
if {$source ni {model engine flat}} {
  fail "PORT_SOURCE is model, engine or flat, not $source"
}
if {$reference ni {mean pin}} {
  fail "PORT_REFERENCE is mean or pin, not $reference"
}
set out_dir $::env(PORT_DIR)
file mkdir $out_dir
set run ${source}_$corner[expr {$reference eq "pin" ? "_pin" : ""}]

foreach library [regexp -all -inline {\S+} $::env(PORT_LIBS)] {
  if {![file isfile $library]} {
    fail "no library $library"
  }
  read_liberty $library
}

# DESIGN
# The black box sits in a wrapper with the engine's own ports, so that the
# engine's constraints apply unchanged.
set engine_netlist [input_file ENGINE_NETLIST]
if {$source eq "model"} {
  set stream [open $engine_netlist]
  set header {}
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} {
      break
    }
    append header $line "\n"
  }
  close $stream
  set ports {}
  set declarations {}
  foreach {- direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $header] {
    lappend ports $name
    lappend declarations "  $direction $range$name;"
  }
  if {[llength $ports] == 0} {
    fail "no port declarations in $engine_netlist"
  }
  set wrapper $out_dir/${run}_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module mve_engine_model ([join $ports {, }]);"
  puts $stream [join $declarations "\n"]
  puts $stream "  mve_engine u_engine ([join [lmap port $ports { format ".%s(%s)" $port $port }] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design mve_engine_model
  if {[get_full_name [get_property [get_cells u_engine] liberty_cell]] ne "mve_engine_$corner/mve_engine"} {
    fail "u_engine is not linked to the engine's $corner view"
  }
  set basis "the engine's $corner Liberty as a black box"
} else {
  if {$source eq "flat"} {
    read_verilog [input_file TILE_NETLIST]
  }
  read_verilog $engine_netlist
  link_design mve_engine
  set tiles [get_cells -filter "ref_name == mve_tile" *]
  if {[llength $tiles] != 8} {
    fail "[llength $tiles] tiles, not 8"
  }
  read_spef [input_file ENGINE_SPEF]
  if {$source eq "flat"} {
    set tile_spef [input_file TILE_SPEF]
    foreach tile $tiles {
      read_spef -path [get_full_name $tile] $tile_spef
    }
    set basis "routed netlists of both levels, extracted parasitics"
  } else {
    foreach tile $tiles {
      if {[get_full_name [get_property $tile liberty_cell]] ne "mve_tile_$corner/mve_tile"} {
        fail "[get_full_name $tile] is not linked to the tile's $corner view"
      }
    }
    set basis "routed engine on the tile's $corner Liberty, extracted parasitics"
  }
}

# CONSTRAINTS
# With the reference at the pin, every budget counts from the clock pin,
# with the clocks propagated, in place of the mean clock arrival that the
# SDC asks for. Until the tree is declared built, at_mean_arrival gives the
# bare clock as the reference of every budget.
set ::clock_tree_built [expr {$source ne "model" && $reference eq "mean"}]
read_sdc [input_file PORT_SDC]
if {$source ne "model" || $reference eq "pin"} {
  set_propagated_clock [all_clocks]
  append basis ", propagated clocks"
} else {
  append basis ", ideal clocks"
}
if {$reference eq "pin"} {
  append basis ", budgets from the clock pin"
}
puts "port_timing: $run on $basis"

# PORT GROUPS
# Clocks, resets and scan ports are left out.
set groups {
  operand {op_*}
  codebook {cb_*}
  result {res_*}
  ring {ring_in_* ring_out_*}
}

proc worst_path {check options} {
  set worst ""
  foreach path_end [find_timing_paths {*}$options -path_delay [expr {$check eq "setup" ? "max" : "min"}] \
      -group_path_count 1 -sort_by_slack] {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return $worst
}

# A path through an SRAM rests on its typical-only view.
set memories {fakeregfile_64x64 fakeram7_256x32}

proc passes_memory {path_end} {
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    if {[get_property [get_property $pin instance] ref_name] in $::memories} {
      return yes
    }
  }
  return no
}

set rows {}
set report $out_dir/$run.txt
file delete $report
dict for {group patterns} $groups {
  foreach direction {input output} {
    set ports [get_ports -quiet -filter "direction == $direction" $patterns]
    if {[llength $ports] == 0} {
      continue
    }
    set options [expr {$direction eq "input" ? [list -from $ports] : [list -to $ports]}]
    foreach check {setup hold} {
      set path_end [worst_path $check $options]
      if {$path_end eq ""} {
        fail "$group $direction ports have no $check path"
      }
      lappend rows [list $source $reference $corner $group $direction $check [format %.3f [expr {[$path_end slack] * 1e9}]] \
        [passes_memory $path_end] [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]]]
      set stream [open $report a]
      puts $stream "\n$group $direction $check"
      close $stream
      report_checks {*}$options -path_delay [expr {$check eq "setup" ? "max" : "min"}] -group_path_count 1 \
        -fields {slew cap} >> $report
    }
  }
}

# TABLE
proc csv_field {value} {
  if {[regexp {[,"]} $value]} {
    return "\"[string map {\" \"\"} $value]\""
  }
  return $value
}

set csv [open $out_dir/$run.csv w]
puts $csv "source,reference,corner,group,direction,check,slack_ns,memory,startpoint,endpoint"
foreach row $rows {
  puts $csv [join [lmap field $row { csv_field $field }] ,]
  puts [format "port_timing: %-6s %-4s %-5s %-9s %-6s %-5s %8s" {*}[lrange $row 0 6]]
}
close $csv
