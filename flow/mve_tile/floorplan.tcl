source $::env(FLOORPLAN_DATA)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# PINS
# Every port sits on the west edge, in the order of the generated plan.
set depth $::floorplan_pin_depth
set pin_layer [$tech findLayer $::floorplan_pin_layer]
set pin_width [ord::dbu_to_microns [$pin_layer getWidth]]
foreach pin $::floorplan_pins {
  lassign $pin name y
  place_pin -pin_name $name -layer $::floorplan_pin_layer \
    -location [list [expr {$depth / 2}] $y] -pin_size [list $depth $pin_width]
}

# RESERVED M6 TRACKS
# The top routes over the tile on every third M6 track. These blockages keep
# the tile's own wires off those tracks, and the abstract leaves them open.
set m6 [$tech findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
foreach y $::floorplan_reserved_m6 {
  set center [ord::microns_to_dbu $y]
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$center - $half_width}] \
    [$die xMax] [expr {$center + $half_width}]
}
puts "Reserved [llength $::floorplan_reserved_m6] M6 tracks"

# BOUNDARY REGISTERS
# The registers behind every functional input and ahead of every functional
# output are held to a narrow band along the pin edge, so the spine reaches
# each of them over the same short wire in every tile. The port buffers join
# them after global placement.
proc flop_on {net pin} {
  foreach iterm [$net getITerms] {
    if {[string match DFF* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq $pin} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc flops_on_data {net} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match DFF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops $inst
    }
  }
  return $flops
}

set boundary {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [regexp {^(clk|ring_clk|scan_)} [$bterm getName]]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set flops [flops_on_data $net]
    # An input with a synchronous reset reaches its register through the
    # reset gate.
    if {[llength $flops] == 0} {
      foreach iterm [$net getITerms] {
        set gate [$iterm getInst]
        foreach output [$gate getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend flops {*}[flops_on_data [$output getNet]]
          }
        }
      }
    }
    lappend boundary {*}$flops
    continue
  }
  # An output comes from QN, through one inverter when the register stores
  # the port's own polarity.
  set flop [flop_on $net QN]
  if {$flop eq "NULL"} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "OUTPUT" && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
        set flop [flop_on [[$inst findITerm A] getNet] QN]
      }
    }
  }
  if {$flop ne "NULL"} {
    lappend boundary $flop
  }
}
set boundary [lsort -unique $boundary]

set region [odb::dbRegion_create $block pin_edge]
odb::dbBox_create $region [$die xMin] [$die yMin] [ord::microns_to_dbu $::floorplan_boundary_depth] [$die yMax]
set group [odb::dbGroup_create $region pin_edge]
foreach flop $boundary {
  $group addInst $flop
}
puts "Pin edge region: [llength $boundary] boundary registers"
