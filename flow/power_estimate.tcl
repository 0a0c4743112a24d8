source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(POWER_SOURCE).odb $::env(POWER_SOURCE).sdc
estimate_parasitics -placement

# POWER AT PLACEMENT
# The same default activity on every level, so that two levels' figures
# compare. The macros are left to the limits' figures, which the IR-drop
# estimate adds.
set_power_activity -input -activity 0.1
set_power_activity -input_port [get_ports {clk ring_clk}] -activity 2.0
set report $::env(REPORTS_DIR)/$::env(POWER_SOURCE)_power.txt
report_power -scene slow > $report
report_power -scene fast >> $report
