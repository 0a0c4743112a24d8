# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds the scan enable low, which selects the functional
# input of every scan flop and leaves the clock gates to their enables.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories inside the tiles have a typical timing view only, so they
# carry 10% both ways when the engine is timed flat. Synthesis and layout of
# the engine alone load no memory library, and skip this.
set memory_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeram7_256x32}]
if {[llength $memory_cells] > 0} {
  set_timing_derate -early 0.90 -cell_delay $memory_cells
  set_timing_derate -late 1.10 -cell_delay $memory_cells
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# OPERAND, CODEBOOK AND RESULT PORTS
set core_clock [at_mean_arrival clk]

set operand_inputs [get_ports {op_valid op_index* op_act* op_sender_ready res_ready}]
set_input_delay {*}$core_clock -max 555 $operand_inputs
set_input_delay {*}$core_clock -min 0 $operand_inputs

set codebook_inputs [get_ports {cb_valid cb_data* cb_sender_ready}]
set_input_delay {*}$core_clock -max 500 $codebook_inputs
set_input_delay {*}$core_clock -min 0 $codebook_inputs

set core_outputs [get_ports {op_credit op_reset cb_credit cb_reset res_valid res_data*}]
set_output_delay {*}$core_clock -max 445 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Chains 7 and 15 hold ring_clk registers and the others clk registers, so
# each scan port is timed in the domain of its chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_clock -max 555 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_clock -max 445 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# RING PORTS
set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in_* scan_in[7] scan_in[15]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_* scan_out[7] scan_out[15]}]
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# ASYNCHRONOUS RESETS
set reset_inputs [get_ports {rst_n ring_rst_n}]
# Each reset gets a zero input delay on the clock of its synchronizer, so that
# the first stage is a timed endpoint. The maximum delay below replaces the
# clock's check on these paths.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# Both resets are asynchronous and enter through two-stage synchronizers.
# One clk period bounds the wire to every first stage.
set_max_delay 1000 -ignore_clock_latency -from $reset_inputs
# The resets have no clock, so there is no hold relation to check.
set_false_path -hold -from $reset_inputs

# CLOCK CROSSINGS
# Paths from clk end at synchronizer first stages and at the held data
# registers of the ring side. One clk period keeps the held data settled well
# before the synchronized request selects it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The clocks have no phase relation, so a hold check would be meaningless.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Paths from ring_clk end at synchronizer first stages and at the held data
# registers of the core side, bounded the same way.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No phase relation, as above.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
