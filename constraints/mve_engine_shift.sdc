# CLOCKS
# The SoC drives the scan clock on both clock ports during shift.
create_clock -name scan_clk -period 10000 [get_ports {clk ring_clk}]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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

# PORTS
# scan_en is timed here like every other input, so its buffer tree is timed.
set scan_clock [at_mean_arrival scan_clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max 3000 $inputs
set_input_delay {*}$scan_clock -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$scan_clock -max 3000 $outputs
set_output_delay {*}$scan_clock -min 0 $outputs
