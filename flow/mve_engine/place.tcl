source $::env(FLOORPLAN_DATA)

# STATION REGISTERS
# Global placement puts a station register where its two ends pull it, which
# for the upper rows is near the buffer head. Each stage's registers move into
# their band of the spine, in their placed order from south to north and at
# their placed x, and detailed placement legalizes them there. A fence would
# keep the spine logic out of the bands, and it has no room to spare.
set block [ord::get_db_block]
dict for {stage band} $::floorplan_station_bands {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match "${stage}_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend registers [list $y $x $inst]
    }
  }
  if {[llength $registers] == 0} {
    error "No registers of $stage"
  }
  set low [ord::microns_to_dbu [lindex $band 0]]
  set high [ord::microns_to_dbu [lindex $band 1]]
  set count [llength $registers]
  set index 0
  foreach register [lsort -integer -index 0 $registers] {
    lassign $register y x inst
    $inst setLocation $x [expr {$low + ($high - $low) * $index / $count}]
    incr index
  }
  puts "Station $stage: $count registers between [lindex $band 0] and [lindex $band 1] um"
}

source [file join [file dirname [info script]] .. scan_stitch.tcl]
