source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(REPORTS_DIR)
report_checks -path_delay max -scenes slow -group_path_count 40 -sort_by_slack -fields {fanout cap slew} > $reports/3_place_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack > $reports/3_place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt

# SUMMARY
# Cell counts leave out taps and the macros, and count buffers apart.
set cells 0
set buffers 0
set slvt 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[$master isCoreAutoPlaceable] && [regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $reports/3_place_summary.txt w]
puts $summary "setup_worst_slack_ns [format %.4f [expr {[sta::worst_slack -max] / 1000.0}]]"
puts $summary "setup_wns_ns [format %.4f [expr {min(0.0, [sta::worst_slack -max] / 1000.0)}]]"
puts $summary "setup_tns_ns [format %.3f [expr {[sta::total_negative_slack -max] / 1000.0}]]"
puts $summary "hold_worst_slack_ns [format %.4f [expr {[sta::worst_slack -min] / 1000.0}]]"
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "slvt_cells $slvt"
puts $summary "cell_area_um2 [format %.1f $area]"
close $summary
report_design_area

# FLOW CHECKS
# The flow stops on an illegal cell or macro, a supply part that no pin
# feeds, and an endpoint or clock pin that the constraints leave untimed.
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net -fed_at_ports
}
if {![check_setup -verbose -no_clock -loops -generated_clocks]} {
  error "The constraints leave clock pins unclocked, or a loop or generated clock uncut"
}

# An endpoint that only a delay bound times, as behind an asynchronous
# input, counts as constrained, as it does at sign-off.
check_setup -verbose -unconstrained_endpoints > $reports/3_place_unconstrained.txt
set untimed {}
set report [open $reports/3_place_unconstrained.txt]
foreach line [split [read $report] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
    continue
  }
  set target [get_pins -quiet $endpoint]
  if {$target eq ""} {
    set target [get_ports -quiet $endpoint]
  }
  set paths [find_timing_paths -to $target -path_delay max]
  if {[llength $paths] == 0 || [[lindex $paths 0] slack] > 1e29} {
    lappend untimed $endpoint
  }
}
close $report
if {[llength $untimed] > 0} {
  error "[llength $untimed] endpoints are untimed, such as [lindex $untimed 0]"
}

write_def $::env(RESULTS_DIR)/3_place.def
