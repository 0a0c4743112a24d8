set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "No net on port scan_en"
}
set scan_enable_net [$scan_enable getNet]

# SWAP
# Each DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and
# threshold under the same name. SI stays open until the chains are stitched.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    if {[regexp {^DFF} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    error "No scan twin for $master_name"
  }

  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

if {[llength $kept] > 0} {
  error "Flops without a scan twin: [lrange $kept 0 9]"
}
puts "Scan swap: $swapped flops"
