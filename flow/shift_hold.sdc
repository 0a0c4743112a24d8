
# SHIFT MODE HOLD IN THE LAYOUT FLOW
# The layout runs on the functional constraints, which hold scan_en at 0 and
# check no hold from the resets. Shift mode times all three against the scan
# clock, which reaches the registers of both domains as their own clocks do,
# so without these lines the flow repairs no hold on them, and the SE pins
# and reset synchronizers near the ports miss hold.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 444 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

unset_path_exceptions -hold -from [get_ports {rst_n ring_rst_n}]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]

# scan_en changes only under the scan clock, so its setup has the scan
# clock's 10 ns into either domain, in place of a clk period or the bound of
# the crossings.
set_max_delay 10000 -from [get_ports scan_en]
