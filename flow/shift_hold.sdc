
# SCAN ENABLE IN THE LAYOUT FLOW
# The flow times scan_en as an input of both clocks, so that hold is
# repaired on its buffer tree up to every SE pin. Functional mode holds it at
# 0, and shift mode times it against the scan clock, which reaches the
# registers of both domains as their own clocks do, so without this its tree
# misses hold at the SE pins near the port.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 444 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_clock -min 0 -add_delay [get_ports scan_en]

# scan_en changes only under the scan clock, so its setup has the scan
# clock's 10 ns into either domain, in place of a clk period or the bound of
# the crossings.
set_max_delay 10000 -from [get_ports scan_en]
