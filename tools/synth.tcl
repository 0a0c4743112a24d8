set design $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)
file mkdir $reports
set_thread_count $::env(NUM_CORES)

# LIBRARIES AND WIRES
# Liberty files come cells first, so the first one sets the units.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set_dont_use $::env(DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
flow_source $::env(RC_FILE)

# RTL
set rtl_options [list -top $design]
foreach box $::env(BLACKBOXES) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(RTL_FILES)
if {$::env(RESET_INPUTS) ne ""} {
  set_reset_inputs $::env(RESET_INPUTS)
}

# REGISTERS
# Registers stay as written, with their own polarity, so the sign-off RTL
# check and the register-pairing equivalence check can follow every one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# BUILD
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)
synthesize -effort high -stages $reports/stages

# RESULTS
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(NETLIST)
