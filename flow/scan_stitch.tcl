set block [ord::get_db_block]
set design [$block getName]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock port behind a clock pin, through buffers, inverters and gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input NULL
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "No port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port]
    $bterm connect $net
  }
  return $net
}

# A chain that would end on the first stage of a synchronizer ends one
# flop earlier instead, with that stage moved ahead of it.
proc keep_sync_off_end {flops} {
  set last [llength $flops]
  while {$last > 0 && [string match *sync_stage1* [[lindex $flops [expr {$last - 1}]] getName]]} {
    incr last -1
  }
  if {$last == 0 || $last == [llength $flops]} {
    return $flops
  }
  set end [lindex $flops [expr {$last - 1}]]
  return [concat [lrange $flops 0 [expr {$last - 2}]] [lrange $flops $last end] [list $end]]
}

# Flops of one domain in chain order: a serpentine over strips four rows
# high, east along one strip and back west along the next, cut into chains
# of equal length. Bands split by count alone made links of 47 um on average
# across the sparse parts of the engine's spine.
proc order_flops {flops chain_count} {
  set strip [expr {4 * [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]}]
  set strips [dict create]
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend strips [expr {$y / $strip}] [list $flop $x]
  }
  set order {}
  set east 1
  foreach index [lsort -integer [dict keys $strips]] {
    set direction [expr {$east ? "-increasing" : "-decreasing"}]
    foreach item [lsort -integer $direction -index 1 [dict get $strips $index]] {
      lappend order [lindex $item 0]
    }
    set east [expr {!$east}]
  }
  set chains {}
  set total [llength $order]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set next [expr {($chain + 1) * $total / $chain_count}]
    lappend chains [lrange $order $first [expr {$next - 1}]]
  }
  return $chains
}

# DOMAINS
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "Scan flop [$inst getName] is clocked from '$port'"
  }
  dict lappend domains $port $inst
}

# CHAIN PLAN
# Tile: chains 0 to 6 hold clk flops and chain 7 the ring_clk flops. Engine:
# chain j passes tile chain j mod 8 of tiles 0 to 3 (j < 8) or 4 to 7, and
# the engine's own flops of that domain lead.
if {$design eq "mve_engine"} {
  set tiles {u_tile_w0 u_tile_e0 u_tile_w1 u_tile_e1 u_tile_w2 u_tile_e2 u_tile_w3 u_tile_e3}
  set clk_chains {0 1 2 3 4 5 6 8 9 10 11 12 13 14}
  set ring_chains {7 15}
} else {
  set tiles {}
  set clk_chains {0 1 2 3 4 5 6}
  set ring_chains {7}
}
set heads [dict create]
foreach {domain chains} [list clk $clk_chains ring_clk $ring_chains] {
  foreach chain $chains flops [order_flops [dict get $domains $domain] [llength $chains]] {
    dict set heads $chain [keep_sync_off_end $flops]
  }
}

# STITCH
# SDFH has only QN, so every link of a chain inverts.
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set touched {}
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer [dict keys $heads]] {
  set net [port_net "scan_in\[$chain\]"]
  set elements {}
  set index 0
  foreach flop [dict get $heads $chain] {
    set si [$flop findITerm SI]
    lappend touched [$si getNet]
    $si disconnect
    $si connect $net
    set net [net_of [$flop findITerm QN] "scan_chain${chain}_[incr index]"]
    lappend elements [$flop getName]
  }
  if {[llength $tiles] > 0} {
    set first [expr {$chain < 8 ? 0 : 4}]
    set tile_chain [expr {$chain % 8}]
    foreach tile [lrange $tiles $first [expr {$first + 3}]] {
      set inst [$block findInst $tile]
      if {$inst eq "NULL"} {
        error "No tile $tile"
      }
      set scan_input [$inst findITerm "scan_in\[$tile_chain\]"]
      lappend touched [$scan_input getNet]
      $scan_input disconnect
      $scan_input connect $net
      set scan_output [$inst findITerm "scan_out\[$tile_chain\]"]
      lappend touched [$scan_output getNet]
      $scan_output disconnect
      set net [odb::dbNet_create $block "scan_chain${chain}_[incr index]"]
      $scan_output connect $net
      lappend elements "$tile/scan_out\[$tile_chain\]"
    }
  }
  set scan_output [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_output eq "NULL"} {
    error "No port scan_out\[$chain\]"
  }
  lappend touched [$scan_output getNet]
  $scan_output disconnect

  # The port gets a buffer of its own, like every other port, since the last
  # element's output also feeds logic.
  set buffer [odb::dbInst_create $block $port_buffer scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block scan_out_port_$chain]
  [$buffer findITerm Y] connect $net
  $scan_output connect $net
  set box [$scan_output getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  if {[$block findGroup pin_edge] ne "NULL"} {
    [$block findGroup pin_edge] addInst $buffer
  }
  puts $report "chain $chain [llength $elements] [join $elements { }]"
  puts "Scan chain $chain: [llength $elements] elements"
}
close $report

# CLEAN UP
# Ties that drove the scan outputs, and the RTL's scan wiring between the
# tiles with the port buffers on it, are left without a load or without a
# driver. Such nets go, and with them the ties, buffers and inverters that
# only served them, until every net left has both ends.
proc net_ends {net} {
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    } else {
      lappend loads $iterm
    }
  }
  set ports [llength [$net getBTerms]]
  return [list $drivers $loads $ports]
}

set pending [lsort -unique [lmap net $touched {expr {$net eq "NULL" ? "" : [$net getName]}}]]
set removed_nets 0
set removed_cells 0
while {[llength $pending] > 0} {
  set name [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set net [$block findNet $name]
  if {$name eq "" || $net eq "NULL"} {
    continue
  }
  lassign [net_ends $net] drivers loads ports
  if {$ports > 0 || [llength $drivers] > 0 && [llength $loads] > 0} {
    continue
  }
  foreach end [expr {[llength $loads] == 0 ? $drivers : $loads}] {
    set inst [$end getInst]
    if {![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND} && [$other getName] ne $name} {
        lappend pending [$other getName]
      }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
  }
  lassign [net_ends $net] drivers loads ports
  if {[llength $loads] == 0} {
    odb::dbNet_destroy $net
    incr removed_nets
  }
}
puts "Scan stitch: removed $removed_nets nets and $removed_cells ties and buffers left without a load or a driver"
