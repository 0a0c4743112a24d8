# SCAN OUTPUTS ACROSS THE ENGINE
# The engine passes the last tile's scan outputs to its own ports without a
# register, so in functional mode the tile's path and the engine's wire
# share one budget. In the derivative the wire from row 3 to the ports takes
# about 170 ps and that row's clock arrives about 70 ps after the mean of
# both levels, so the tile's layout times its scan outputs 256 ps tighter
# than its port budget.
set_output_delay {*}$core_clock -max 700 $core_scan_outputs
