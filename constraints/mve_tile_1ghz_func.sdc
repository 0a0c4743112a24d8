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

# The memories have a typical timing view only, so they carry 10% both ways.
set memory_cells [get_lib_cells {*/fakeregfile_64x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK INTERFACES
set core_clock [at_mean_arrival clk]

set core_inputs [get_ports {rst_n op_* cb_* res_pull}]
set_input_delay {*}$core_clock -max 400 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs

set core_outputs [get_ports {res_valid res_data* res_push drain_done}]
set_output_delay {*}$core_clock -max 400 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Chains 0 to 6 hold clk registers and chain 7 the ring_clk registers, so
# each scan port is timed in the domain of its chain.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 400 $core_scan_inputs
set_input_delay {*}$core_clock -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 400 $core_scan_outputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs

# RING_CLK INTERFACES
set ring_clock [at_mean_arrival ring_clk]

# The engine ties tile_id to a constant. It is timed as a ring input only so
# that its paths stay constrained.
set ring_inputs [get_ports {ring_rst_n ring_in_* tile_id* scan_in[7]}]
set_input_delay {*}$ring_clock -max 2000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_clock -max 2000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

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
