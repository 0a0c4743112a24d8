set block [ord::get_db_block]

# MEMORY CLOCK PINS
# Each memory gets a clock buffer of its own, fed from two levels above the
# leaf of its nearest register. A memory clock pin loads as much as fifty
# register pins, so on a shared leaf it slowed the leaf by 250 ps at SS, and
# the memory clocked one buffer ahead of its registers needs few hold buffers
# on its inputs.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        return NULL
      }
      return [[$inst findITerm A] getNet]
    }
  }
  return NULL
}

set memory_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set memories [dict create]
foreach pin $::memory_clock_pins {
  lassign $pin inst_name pin_name register_name
  dict lappend memories $inst_name $pin_name $register_name
}
set index 0
dict for {inst_name pins} $memories {
  set memory [$block findInst $inst_name]
  set feed [[[$block findInst [lindex $pins 1]] findITerm CLK] getNet]
  foreach level {1 2} {
    set parent [driver_input $feed]
    if {$parent ne "NULL"} {
      set feed $parent
    }
  }
  set buffer [odb::dbInst_create $block $memory_buffer memory_clock_buffer_$index]
  set net [odb::dbNet_create $block memory_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach {pin_name register_name} $pins {
    [$memory findITerm $pin_name] connect $net
  }
  set box [[$memory findITerm [lindex $pins 0]] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "Memory clock buffers: $index"

# SMALL CLOCKS
# The tree builder leaves a clock of a few registers on its port net. Such a
# net gets one buffer, so that every clock has a tree.
foreach clock_port {clk ring_clk} {
  set net [[$block findBTerm $clock_port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks > 0} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name ${clock_port}_root -net_name ${clock_port}_root
    puts "Clock $clock_port: one buffer for $sinks registers"
  }
}

# PORT BUDGETS
# The constraints count port delays from the registers' mean clock arrival,
# which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# RING CLOCK LATENCY
# In shift mode the scan clock drives both clock ports, so a ring_clk tree
# that is shorter than clk's makes the crossings and the ring ports miss hold
# by the difference (250 ps at SS on the tile). Buffers at the root of
# ring_clk bring its mean latency up to that of clk. The functional mode does
# not mind, since its crossings ignore clock latency.
set ring_clock_net [[[$block findBTerm ring_clk] getNet] getName]
set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
set delays 0
while {$gap > 15} {
  insert_buffer -net $ring_clock_net -buffer_cell BUFx4_ASAP7_75t_R \
    -buffer_name ring_clk_delay -net_name ring_clk_delay
  estimate_parasitics -placement
  set previous $gap
  set gap [expr {[mean_clock_arrival clk slow] - [mean_clock_arrival ring_clk slow]}]
  incr delays
  if {$gap >= $previous} {
    break
  }
}
puts "Ring clock: $delays delay buffers, [format %.1f $gap] ps behind clk at SS"

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
report_tns
