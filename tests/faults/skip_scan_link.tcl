# deliberate test bug: a scan flop takes the scan input of the flop before
# it, which drops that flop from the chain. The database is written in place.
read_db $::env(FAULT_DATABASE)
set block [ord::get_db_block]

set moved ""
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  # Spare flops are dont-touch, which the database refuses to rewire.
  set scan_in [$inst findITerm SI]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [$inst isDoNotTouch]} {
    continue
  }
  set before ""
  foreach pin [[$scan_in getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set before [$pin getInst]
    }
  }
  if {$before eq "" || [set before_in [$before findITerm SI]] eq "NULL" || [$before_in getNet] eq "NULL"} {
    continue
  }
  $scan_in disconnect
  $scan_in connect [$before_in getNet]
  set moved "[$inst getName] now takes the scan input of [$before getName]"
  break
}
if {$moved eq ""} {
  puts "skip_scan_link: no flop follows another on a chain"
  exit 1
}
puts "skip_scan_link: $moved"
write_db $::env(FAULT_DATABASE)
