set block [ord::get_db_block]

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, a thin layer's value. The
# tree is routed on M5 and above, so it is estimated as M5.
set_wire_rc -clock -layer M5

# MEMORY CLOCK PINS
# The tree builder would put the memories on a tree of their own, clocked
# well before the registers, and their inputs would need long hold chains.
# Each memory clock pin leaves the clock net while the tree is built and then
# joins the leaf of the nearest register on the same net.
proc nearest_register {net x y} {
  set best NULL
  set best_distance 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set ::memory_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "mve_tile"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp -nocase {clk} [[$iterm getMTerm] getName]]} {
      continue
    }
    set box [$iterm getBBox]
    set register [nearest_register $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {$register eq "NULL"} {
      error "No register on [$net getName] for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$register getName]]
    $iterm disconnect
  }
}
puts "Memory clock pins off the tree: [llength $::memory_clock_pins]"
