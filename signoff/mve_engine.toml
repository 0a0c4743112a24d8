include = "signoff/mve_engine.limits.toml"
design = "designs/mve_engine.json"

# The signed layout is the routed engine after its hold ECO, a variant of
# its own beside the flow's base results.
[vars]
base = "build/mve_engine/results/asap7/mve_engine/base"
results = "build/mve_engine/results/asap7/mve_engine/eco"
tile = "build/mve_tile"

[files]
synth = "$base/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mve_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mve_engine_shift.sdc"]

# HARDENED TILE AND MEMORIES
[[macro]]
name = "mve_tile"
lef = "$tile/views/mve_tile.lef"
gds = "$tile/results/asap7/mve_tile/eco/6_final.gds"
lib = { slow = "$tile/views/mve_tile_slow.lib", typical = "$tile/views/mve_tile_typical.lib", fast = "$tile/views/mve_tile_fast.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

# PORT BUDGETS
# Scan ports carry nothing in functional mode. They keep the budget of the
# functional ports, and chains 7 and 15 that of the ring ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.445]

# SCAN
[[inserted]]
hold = { scan_en = 0, "mve_tile/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so the chains pass the tiles in another order than the RTL's scan wiring; with scan_en held at 0 no tile reads its scan_in, as the tile's own equivalence shows"

# CLOCK CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets from the SoC, each into a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.sync_stage2", "u_ring_reset_sync.sync_stage2"]
reason = "each synchronized reset also enters the other clock through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.u_config_crossing.request", "u_ring_master.u_config_crossing.acknowledge", "u_ring_master.u_status_crossing.request", "u_ring_master.u_status_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase configuration and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_config_crossing.held_data", "u_ring_master.u_status_crossing.held_data"]
reason = "held words that load only while the request is low and are captured on the synchronized request"

# POWER
# Feed points stand for the SoC's bumps on M9, one rail every 43.2 um across
# (every second M9 strap of its net) and every 50 um up. They lie on the
# engine grid's M9 straps, VDD centred at 4.0 + 21.6 k um and VSS 10.8 um
# east of them, in rows from y = 25 um up to the top of the 371.52 um
# outline.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 25.6, 25.0], ["M9", 68.8, 25.0], ["M9", 112.0, 25.0], ["M9", 155.2, 25.0], ["M9", 198.4, 25.0], ["M9", 241.6, 25.0], ["M9", 284.8, 25.0],
  ["M9", 25.6, 75.0], ["M9", 68.8, 75.0], ["M9", 112.0, 75.0], ["M9", 155.2, 75.0], ["M9", 198.4, 75.0], ["M9", 241.6, 75.0], ["M9", 284.8, 75.0],
  ["M9", 25.6, 125.0], ["M9", 68.8, 125.0], ["M9", 112.0, 125.0], ["M9", 155.2, 125.0], ["M9", 198.4, 125.0], ["M9", 241.6, 125.0], ["M9", 284.8, 125.0],
  ["M9", 25.6, 175.0], ["M9", 68.8, 175.0], ["M9", 112.0, 175.0], ["M9", 155.2, 175.0], ["M9", 198.4, 175.0], ["M9", 241.6, 175.0], ["M9", 284.8, 175.0],
  ["M9", 25.6, 225.0], ["M9", 68.8, 225.0], ["M9", 112.0, 225.0], ["M9", 155.2, 225.0], ["M9", 198.4, 225.0], ["M9", 241.6, 225.0], ["M9", 284.8, 225.0],
  ["M9", 25.6, 275.0], ["M9", 68.8, 275.0], ["M9", 112.0, 275.0], ["M9", 155.2, 275.0], ["M9", 198.4, 275.0], ["M9", 241.6, 275.0], ["M9", 284.8, 275.0],
  ["M9", 25.6, 325.0], ["M9", 68.8, 325.0], ["M9", 112.0, 325.0], ["M9", 155.2, 325.0], ["M9", 198.4, 325.0], ["M9", 241.6, 325.0], ["M9", 284.8, 325.0],
]
sources.VSS = [
  ["M9", 36.4, 25.0], ["M9", 79.6, 25.0], ["M9", 122.8, 25.0], ["M9", 166.0, 25.0], ["M9", 209.2, 25.0], ["M9", 252.4, 25.0], ["M9", 295.6, 25.0],
  ["M9", 36.4, 75.0], ["M9", 79.6, 75.0], ["M9", 122.8, 75.0], ["M9", 166.0, 75.0], ["M9", 209.2, 75.0], ["M9", 252.4, 75.0], ["M9", 295.6, 75.0],
  ["M9", 36.4, 125.0], ["M9", 79.6, 125.0], ["M9", 122.8, 125.0], ["M9", 166.0, 125.0], ["M9", 209.2, 125.0], ["M9", 252.4, 125.0], ["M9", 295.6, 125.0],
  ["M9", 36.4, 175.0], ["M9", 79.6, 175.0], ["M9", 122.8, 175.0], ["M9", 166.0, 175.0], ["M9", 209.2, 175.0], ["M9", 252.4, 175.0], ["M9", 295.6, 175.0],
  ["M9", 36.4, 225.0], ["M9", 79.6, 225.0], ["M9", 122.8, 225.0], ["M9", 166.0, 225.0], ["M9", 209.2, 225.0], ["M9", 252.4, 225.0], ["M9", 295.6, 225.0],
  ["M9", 36.4, 275.0], ["M9", 79.6, 275.0], ["M9", 122.8, 275.0], ["M9", 166.0, 275.0], ["M9", 209.2, 275.0], ["M9", 252.4, 275.0], ["M9", 295.6, 275.0],
  ["M9", 36.4, 325.0], ["M9", 79.6, 325.0], ["M9", 122.8, 325.0], ["M9", 166.0, 325.0], ["M9", 209.2, 325.0], ["M9", 252.4, 325.0], ["M9", 295.6, 325.0],
]

# COVERAGE EXCLUSIONS
[[coverage.exclude]]
module = "mve_drain"
text = ["default: state <= IDLE;"]
reason = "the state register leaves reset as CLEAR and moves only between CLEAR, IDLE and DRAIN, so no input leads to its fourth code"

[[coverage.exclude]]
module = "mve_ring_node"
text = ["if (ring_in_valid && !idle_seen)"]
reason = "the ring master leaves ring reset in the same ring_clk cycle as every tile with its entry register cleared, so no input brings a node a valid beat before its first idle cycle"

[[coverage.exclude]]
module = "mve_ring_node"
text = ["(node_position == 2'd3 ? 2'd3 : node_position + 2'd1)"]
reason = "the ring master forwards the ring input beat for beat, and the interface allows only frames of three valid beats with an idle cycle after each, so a node never sees more than three valid beats in a row, and this arm needs five"
