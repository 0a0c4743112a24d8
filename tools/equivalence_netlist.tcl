read_db $::env(EQUIVALENCE_DATABASE)
write_verilog $::env(EQUIVALENCE_NETLIST)

# SCAN OUTPUTS
# The RTL ties the scan outputs low and the chains are stitched in the
# layout, so the copy for the proof leaves these ports out, as the reference
# does. Their nets stay as inner wires.
set block [ord::get_db_block]
set removed 0
foreach port $::env(EQUIVALENCE_REMOVE_PORTS) {
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "${port}\\\[*" $name]} {
      odb::dbBTerm_destroy $bterm
      incr removed
    }
  }
}
if {$removed == 0} {
  error "No port named $::env(EQUIVALENCE_REMOVE_PORTS)"
}
puts "Removed $removed port bits"
write_verilog $::env(EQUIVALENCE_CANDIDATE)
