source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# SHIFT MODE CONSTRAINTS
# The layout was repaired under the functional constraints, where the
# crossings between clk and ring_clk have no hold check. In shift mode one
# scan clock drives both domains, so those paths do have one, and the last
# of them that miss are repaired here on the routed database.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
if {[info exists ::env(ECO_EXTRA_SDC)] && $::env(ECO_EXTRA_SDC) ne ""} {
  read_sdc $::env(ECO_EXTRA_SDC)
}
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_worst_slack -min
report_worst_slack -max

# HOLD REPAIR
# A small margin keeps the patch to the ends that miss. The flow's own
# margin of 12 ps put 467 buffers on scan paths of the tile that already
# meet hold.
remove_fillers
global_route -start_incremental
set repair_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
# The database goes on as the fill stage of its own variant, with the
# functional constraints it was built under, and the stock final report and
# GDS steps take it from there. It is written before extraction, which
# drops the router's patches.
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_worst_slack -min
report_worst_slack -max
