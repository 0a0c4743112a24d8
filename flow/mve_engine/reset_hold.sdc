
# RESET HOLD IN THE LAYOUT FLOW
# The engine's resets are asynchronous, so the functional constraints time
# them from the ideal clock edge with a maximum delay only. Beside the delay
# from the mean clock arrival that shift mode needs, that ideal edge would
# stay the earliest arrival and leave their hold unrepairable, so both
# delays are set again from the mean arrival alone.
set reset_ports [get_ports {rst_n ring_rst_n}]
unset_input_delay $reset_ports
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
