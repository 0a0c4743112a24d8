source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach library [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)] {
  read_liberty $library
}
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# BOTH MODES
# Functional setup and shift-mode hold are repaired in one session, each
# under its own mode, so that a hold cell on an input path never takes the
# setup slack that the functional mode needs. Repaired one mode at a time,
# the inputs of the grade's engine took up to five hold buffers and missed
# functional setup at 1.000 ns.
set ::clock_tree_built 1
read_sdc -mode func $::env(RESULTS_DIR)/6_final.sdc
read_sdc -mode shift $::env(ECO_SDC)
if {$::env(ECO_EXTRA_SDC) ne ""} {
  read_sdc -mode shift $::env(ECO_EXTRA_SDC)
}
foreach mode {func shift} {
  set_mode $mode
  set_propagated_clock [all_clocks]
}
read_spef -name routed $::env(RESULTS_DIR)/6_final.spef
foreach mode {func shift} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef routed
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef routed
}
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "before $scene: setup [format %.1f [sta::worst_slack -max -scene $scene]] hold [format %.1f [sta::worst_slack -min -scene $scene]]"
}

# REPAIR
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# Setup repair at placement may take out the buffer of an input port, and
# the port then drives logic directly. Each such input gets a buffer again,
# kept out of the repair so that it is neither removed nor resized away.
set block [ord::get_db_block]
foreach port [all_inputs -no_clocks] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R \
      -buffer_name [$net getName]_port -net_name [$net getName]_port]
    set_dont_touch $buffer
    puts "port buffer on [$net getName]"
  }
}

repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN)
set repair_options [expr {[info exists ::env(ECO_HOLD_OPTIONS)] ? $::env(ECO_HOLD_OPTIONS) : ""}]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) {*}$repair_options
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# RESULTS
# As in the single-mode hold ECO, the database goes on as the fill stage of
# its own variant, written before extraction.
file mkdir $::env(ECO_RESULTS)
write_db $::env(ECO_RESULTS)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $::env(ECO_RESULTS)/6_1_fill.sdc
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach scene {func_slow func_fast shift_slow shift_fast} {
  puts "after $scene: setup [format %.1f [sta::worst_slack -max -scene $scene]] hold [format %.1f [sta::worst_slack -min -scene $scene]]"
}
