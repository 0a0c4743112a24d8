include = "signoff/mve_tile.limits.toml"
design = "designs/mve_tile.json"

[vars]
results = "build/mve_tile/results/asap7/mve_tile/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mve_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mve_tile_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/sim/fakeram7_256x32.sv"]

# PORT BUDGETS
# The station in the spine takes 40% of the clk period on either side of the
# tile's boundary registers, and the ring keeps the engine's 2.0 ns.
[[timing.port]]
name = ["op_*", "cb_*", "res_*", "drain_done", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "tile_id"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan ports carry nothing in functional mode. They keep the budget of the
# functional ports, and chain 7 that of the ring ports.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# CLOCK CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_n"]
reason = "the core reset register enters the ring node through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_status_crossing.request", "u_ring_node.u_status_crossing.acknowledge"]
reason = "request and acknowledge of the four-phase status handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_status_crossing.held_data"]
reason = "held status word that loads only while the request is low and is captured on the synchronized request"

# POWER
# The engine feeds the tile through single-cut stacks from its M8 straps to
# every M5 strap of the same net that they cross, so the feed points are those
# crossings. M8 alternates every 8.64 um from a VDD centre at y = 4.24 um, and
# the points are those of the R0 tile in the south row, for the 138.24 by
# 86.4 um outline of the present synthesis.
[power]
workload = "test=workload"
sources.VDD = [
  ["M5", 2.16, 4.240], ["M5", 10.80, 4.240], ["M5", 19.44, 4.240], ["M5", 28.08, 4.240], ["M5", 36.72, 4.240], ["M5", 45.36, 4.240], ["M5", 54.00, 4.240], ["M5", 62.64, 4.240], ["M5", 71.28, 4.240], ["M5", 79.92, 4.240], ["M5", 88.56, 4.240], ["M5", 97.20, 4.240], ["M5", 105.84, 4.240], ["M5", 114.48, 4.240], ["M5", 123.12, 4.240], ["M5", 131.76, 4.240],
  ["M5", 2.16, 21.520], ["M5", 10.80, 21.520], ["M5", 19.44, 21.520], ["M5", 28.08, 21.520], ["M5", 36.72, 21.520], ["M5", 45.36, 21.520], ["M5", 54.00, 21.520], ["M5", 62.64, 21.520], ["M5", 71.28, 21.520], ["M5", 79.92, 21.520], ["M5", 88.56, 21.520], ["M5", 97.20, 21.520], ["M5", 105.84, 21.520], ["M5", 114.48, 21.520], ["M5", 123.12, 21.520], ["M5", 131.76, 21.520],
  ["M5", 2.16, 38.800], ["M5", 10.80, 38.800], ["M5", 19.44, 38.800], ["M5", 28.08, 38.800], ["M5", 36.72, 38.800], ["M5", 45.36, 38.800], ["M5", 54.00, 38.800], ["M5", 62.64, 38.800], ["M5", 71.28, 38.800], ["M5", 79.92, 38.800], ["M5", 88.56, 38.800], ["M5", 97.20, 38.800], ["M5", 105.84, 38.800], ["M5", 114.48, 38.800], ["M5", 123.12, 38.800], ["M5", 131.76, 38.800],
  ["M5", 2.16, 56.080], ["M5", 10.80, 56.080], ["M5", 19.44, 56.080], ["M5", 28.08, 56.080], ["M5", 36.72, 56.080], ["M5", 45.36, 56.080], ["M5", 54.00, 56.080], ["M5", 62.64, 56.080], ["M5", 71.28, 56.080], ["M5", 79.92, 56.080], ["M5", 88.56, 56.080], ["M5", 97.20, 56.080], ["M5", 105.84, 56.080], ["M5", 114.48, 56.080], ["M5", 123.12, 56.080], ["M5", 131.76, 56.080],
  ["M5", 2.16, 73.360], ["M5", 10.80, 73.360], ["M5", 19.44, 73.360], ["M5", 28.08, 73.360], ["M5", 36.72, 73.360], ["M5", 45.36, 73.360], ["M5", 54.00, 73.360], ["M5", 62.64, 73.360], ["M5", 71.28, 73.360], ["M5", 79.92, 73.360], ["M5", 88.56, 73.360], ["M5", 97.20, 73.360], ["M5", 105.84, 73.360], ["M5", 114.48, 73.360], ["M5", 123.12, 73.360], ["M5", 131.76, 73.360],
]
sources.VSS = [
  ["M5", 6.48, 12.880], ["M5", 15.12, 12.880], ["M5", 23.76, 12.880], ["M5", 32.40, 12.880], ["M5", 41.04, 12.880], ["M5", 49.68, 12.880], ["M5", 58.32, 12.880], ["M5", 66.96, 12.880], ["M5", 75.60, 12.880], ["M5", 84.24, 12.880], ["M5", 92.88, 12.880], ["M5", 101.52, 12.880], ["M5", 110.16, 12.880], ["M5", 118.80, 12.880], ["M5", 127.44, 12.880], ["M5", 136.08, 12.880],
  ["M5", 6.48, 30.160], ["M5", 15.12, 30.160], ["M5", 23.76, 30.160], ["M5", 32.40, 30.160], ["M5", 41.04, 30.160], ["M5", 49.68, 30.160], ["M5", 58.32, 30.160], ["M5", 66.96, 30.160], ["M5", 75.60, 30.160], ["M5", 84.24, 30.160], ["M5", 92.88, 30.160], ["M5", 101.52, 30.160], ["M5", 110.16, 30.160], ["M5", 118.80, 30.160], ["M5", 127.44, 30.160], ["M5", 136.08, 30.160],
  ["M5", 6.48, 47.440], ["M5", 15.12, 47.440], ["M5", 23.76, 47.440], ["M5", 32.40, 47.440], ["M5", 41.04, 47.440], ["M5", 49.68, 47.440], ["M5", 58.32, 47.440], ["M5", 66.96, 47.440], ["M5", 75.60, 47.440], ["M5", 84.24, 47.440], ["M5", 92.88, 47.440], ["M5", 101.52, 47.440], ["M5", 110.16, 47.440], ["M5", 118.80, 47.440], ["M5", 127.44, 47.440], ["M5", 136.08, 47.440],
  ["M5", 6.48, 64.720], ["M5", 15.12, 64.720], ["M5", 23.76, 64.720], ["M5", 32.40, 64.720], ["M5", 41.04, 64.720], ["M5", 49.68, 64.720], ["M5", 58.32, 64.720], ["M5", 66.96, 64.720], ["M5", 75.60, 64.720], ["M5", 84.24, 64.720], ["M5", 92.88, 64.720], ["M5", 101.52, 64.720], ["M5", 110.16, 64.720], ["M5", 118.80, 64.720], ["M5", 127.44, 64.720], ["M5", 136.08, 64.720],
  ["M5", 6.48, 82.000], ["M5", 15.12, 82.000], ["M5", 23.76, 82.000], ["M5", 32.40, 82.000], ["M5", 41.04, 82.000], ["M5", 49.68, 82.000], ["M5", 58.32, 82.000], ["M5", 66.96, 82.000], ["M5", 75.60, 82.000], ["M5", 84.24, 82.000], ["M5", 92.88, 82.000], ["M5", 101.52, 82.000], ["M5", 110.16, 82.000], ["M5", 118.80, 82.000], ["M5", 127.44, 82.000], ["M5", 136.08, 82.000],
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
