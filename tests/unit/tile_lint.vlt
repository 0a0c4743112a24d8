`verilator_config
// Scan chains are stitched in the layout, so the RTL leaves scan_in unread.
lint_off -rule UNUSEDSIGNAL -file "*/mve_tile.sv" -match "*scan_in*"
// The MAC adds in FP32 only, so its adders never report saturation.
lint_off -rule PINCONNECTEMPTY -file "*/mve_mac.sv" -match "*saturated*"
// The package also holds sizes that only the engine and the benches use.
lint_off -rule UNUSEDPARAM -file "*/mve_pkg.sv"
// The ring node clears its status copy in a core reset and reads no update.
lint_off -rule PINCONNECTEMPTY -file "*/mve_ring_node.sv" -match "*destination_update*"
