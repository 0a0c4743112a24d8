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
# crossings. M8 alternates every 5.376 um from a VDD centre at y = 0.4 um, and
# the points are those of the R0 tile in the south row, for the 146.88 by
# 95.04 um outline of the present synthesis.
[power]
workload = "test=workload"
sources.VDD = [
  ["M5", 2.16, 0.400], ["M5", 10.80, 0.400], ["M5", 19.44, 0.400], ["M5", 28.08, 0.400], ["M5", 36.72, 0.400], ["M5", 45.36, 0.400], ["M5", 54.00, 0.400], ["M5", 62.64, 0.400], ["M5", 71.28, 0.400], ["M5", 79.92, 0.400], ["M5", 88.56, 0.400], ["M5", 97.20, 0.400], ["M5", 105.84, 0.400], ["M5", 114.48, 0.400], ["M5", 123.12, 0.400], ["M5", 131.76, 0.400], ["M5", 140.40, 0.400],
  ["M5", 2.16, 11.152], ["M5", 10.80, 11.152], ["M5", 19.44, 11.152], ["M5", 28.08, 11.152], ["M5", 36.72, 11.152], ["M5", 45.36, 11.152], ["M5", 54.00, 11.152], ["M5", 62.64, 11.152], ["M5", 71.28, 11.152], ["M5", 79.92, 11.152], ["M5", 88.56, 11.152], ["M5", 97.20, 11.152], ["M5", 105.84, 11.152], ["M5", 114.48, 11.152], ["M5", 123.12, 11.152], ["M5", 131.76, 11.152], ["M5", 140.40, 11.152],
  ["M5", 2.16, 21.904], ["M5", 10.80, 21.904], ["M5", 19.44, 21.904], ["M5", 28.08, 21.904], ["M5", 36.72, 21.904], ["M5", 45.36, 21.904], ["M5", 54.00, 21.904], ["M5", 62.64, 21.904], ["M5", 71.28, 21.904], ["M5", 79.92, 21.904], ["M5", 88.56, 21.904], ["M5", 97.20, 21.904], ["M5", 105.84, 21.904], ["M5", 114.48, 21.904], ["M5", 123.12, 21.904], ["M5", 131.76, 21.904], ["M5", 140.40, 21.904],
  ["M5", 2.16, 32.656], ["M5", 10.80, 32.656], ["M5", 19.44, 32.656], ["M5", 28.08, 32.656], ["M5", 36.72, 32.656], ["M5", 45.36, 32.656], ["M5", 54.00, 32.656], ["M5", 62.64, 32.656], ["M5", 71.28, 32.656], ["M5", 79.92, 32.656], ["M5", 88.56, 32.656], ["M5", 97.20, 32.656], ["M5", 105.84, 32.656], ["M5", 114.48, 32.656], ["M5", 123.12, 32.656], ["M5", 131.76, 32.656], ["M5", 140.40, 32.656],
  ["M5", 2.16, 43.408], ["M5", 10.80, 43.408], ["M5", 19.44, 43.408], ["M5", 28.08, 43.408], ["M5", 36.72, 43.408], ["M5", 45.36, 43.408], ["M5", 54.00, 43.408], ["M5", 62.64, 43.408], ["M5", 71.28, 43.408], ["M5", 79.92, 43.408], ["M5", 88.56, 43.408], ["M5", 97.20, 43.408], ["M5", 105.84, 43.408], ["M5", 114.48, 43.408], ["M5", 123.12, 43.408], ["M5", 131.76, 43.408], ["M5", 140.40, 43.408],
  ["M5", 2.16, 54.160], ["M5", 10.80, 54.160], ["M5", 19.44, 54.160], ["M5", 28.08, 54.160], ["M5", 36.72, 54.160], ["M5", 45.36, 54.160], ["M5", 54.00, 54.160], ["M5", 62.64, 54.160], ["M5", 71.28, 54.160], ["M5", 79.92, 54.160], ["M5", 88.56, 54.160], ["M5", 97.20, 54.160], ["M5", 105.84, 54.160], ["M5", 114.48, 54.160], ["M5", 123.12, 54.160], ["M5", 131.76, 54.160], ["M5", 140.40, 54.160],
  ["M5", 2.16, 64.912], ["M5", 10.80, 64.912], ["M5", 19.44, 64.912], ["M5", 28.08, 64.912], ["M5", 36.72, 64.912], ["M5", 45.36, 64.912], ["M5", 54.00, 64.912], ["M5", 62.64, 64.912], ["M5", 71.28, 64.912], ["M5", 79.92, 64.912], ["M5", 88.56, 64.912], ["M5", 97.20, 64.912], ["M5", 105.84, 64.912], ["M5", 114.48, 64.912], ["M5", 123.12, 64.912], ["M5", 131.76, 64.912], ["M5", 140.40, 64.912],
  ["M5", 2.16, 75.664], ["M5", 10.80, 75.664], ["M5", 19.44, 75.664], ["M5", 28.08, 75.664], ["M5", 36.72, 75.664], ["M5", 45.36, 75.664], ["M5", 54.00, 75.664], ["M5", 62.64, 75.664], ["M5", 71.28, 75.664], ["M5", 79.92, 75.664], ["M5", 88.56, 75.664], ["M5", 97.20, 75.664], ["M5", 105.84, 75.664], ["M5", 114.48, 75.664], ["M5", 123.12, 75.664], ["M5", 131.76, 75.664], ["M5", 140.40, 75.664],
  ["M5", 2.16, 86.416], ["M5", 10.80, 86.416], ["M5", 19.44, 86.416], ["M5", 28.08, 86.416], ["M5", 36.72, 86.416], ["M5", 45.36, 86.416], ["M5", 54.00, 86.416], ["M5", 62.64, 86.416], ["M5", 71.28, 86.416], ["M5", 79.92, 86.416], ["M5", 88.56, 86.416], ["M5", 97.20, 86.416], ["M5", 105.84, 86.416], ["M5", 114.48, 86.416], ["M5", 123.12, 86.416], ["M5", 131.76, 86.416], ["M5", 140.40, 86.416],
]
sources.VSS = [
  ["M5", 6.48, 5.776], ["M5", 15.12, 5.776], ["M5", 23.76, 5.776], ["M5", 32.40, 5.776], ["M5", 41.04, 5.776], ["M5", 49.68, 5.776], ["M5", 58.32, 5.776], ["M5", 66.96, 5.776], ["M5", 75.60, 5.776], ["M5", 84.24, 5.776], ["M5", 92.88, 5.776], ["M5", 101.52, 5.776], ["M5", 110.16, 5.776], ["M5", 118.80, 5.776], ["M5", 127.44, 5.776], ["M5", 136.08, 5.776], ["M5", 144.72, 5.776],
  ["M5", 6.48, 16.528], ["M5", 15.12, 16.528], ["M5", 23.76, 16.528], ["M5", 32.40, 16.528], ["M5", 41.04, 16.528], ["M5", 49.68, 16.528], ["M5", 58.32, 16.528], ["M5", 66.96, 16.528], ["M5", 75.60, 16.528], ["M5", 84.24, 16.528], ["M5", 92.88, 16.528], ["M5", 101.52, 16.528], ["M5", 110.16, 16.528], ["M5", 118.80, 16.528], ["M5", 127.44, 16.528], ["M5", 136.08, 16.528], ["M5", 144.72, 16.528],
  ["M5", 6.48, 27.280], ["M5", 15.12, 27.280], ["M5", 23.76, 27.280], ["M5", 32.40, 27.280], ["M5", 41.04, 27.280], ["M5", 49.68, 27.280], ["M5", 58.32, 27.280], ["M5", 66.96, 27.280], ["M5", 75.60, 27.280], ["M5", 84.24, 27.280], ["M5", 92.88, 27.280], ["M5", 101.52, 27.280], ["M5", 110.16, 27.280], ["M5", 118.80, 27.280], ["M5", 127.44, 27.280], ["M5", 136.08, 27.280], ["M5", 144.72, 27.280],
  ["M5", 6.48, 38.032], ["M5", 15.12, 38.032], ["M5", 23.76, 38.032], ["M5", 32.40, 38.032], ["M5", 41.04, 38.032], ["M5", 49.68, 38.032], ["M5", 58.32, 38.032], ["M5", 66.96, 38.032], ["M5", 75.60, 38.032], ["M5", 84.24, 38.032], ["M5", 92.88, 38.032], ["M5", 101.52, 38.032], ["M5", 110.16, 38.032], ["M5", 118.80, 38.032], ["M5", 127.44, 38.032], ["M5", 136.08, 38.032], ["M5", 144.72, 38.032],
  ["M5", 6.48, 48.784], ["M5", 15.12, 48.784], ["M5", 23.76, 48.784], ["M5", 32.40, 48.784], ["M5", 41.04, 48.784], ["M5", 49.68, 48.784], ["M5", 58.32, 48.784], ["M5", 66.96, 48.784], ["M5", 75.60, 48.784], ["M5", 84.24, 48.784], ["M5", 92.88, 48.784], ["M5", 101.52, 48.784], ["M5", 110.16, 48.784], ["M5", 118.80, 48.784], ["M5", 127.44, 48.784], ["M5", 136.08, 48.784], ["M5", 144.72, 48.784],
  ["M5", 6.48, 59.536], ["M5", 15.12, 59.536], ["M5", 23.76, 59.536], ["M5", 32.40, 59.536], ["M5", 41.04, 59.536], ["M5", 49.68, 59.536], ["M5", 58.32, 59.536], ["M5", 66.96, 59.536], ["M5", 75.60, 59.536], ["M5", 84.24, 59.536], ["M5", 92.88, 59.536], ["M5", 101.52, 59.536], ["M5", 110.16, 59.536], ["M5", 118.80, 59.536], ["M5", 127.44, 59.536], ["M5", 136.08, 59.536], ["M5", 144.72, 59.536],
  ["M5", 6.48, 70.288], ["M5", 15.12, 70.288], ["M5", 23.76, 70.288], ["M5", 32.40, 70.288], ["M5", 41.04, 70.288], ["M5", 49.68, 70.288], ["M5", 58.32, 70.288], ["M5", 66.96, 70.288], ["M5", 75.60, 70.288], ["M5", 84.24, 70.288], ["M5", 92.88, 70.288], ["M5", 101.52, 70.288], ["M5", 110.16, 70.288], ["M5", 118.80, 70.288], ["M5", 127.44, 70.288], ["M5", 136.08, 70.288], ["M5", 144.72, 70.288],
  ["M5", 6.48, 81.040], ["M5", 15.12, 81.040], ["M5", 23.76, 81.040], ["M5", 32.40, 81.040], ["M5", 41.04, 81.040], ["M5", 49.68, 81.040], ["M5", 58.32, 81.040], ["M5", 66.96, 81.040], ["M5", 75.60, 81.040], ["M5", 84.24, 81.040], ["M5", 92.88, 81.040], ["M5", 101.52, 81.040], ["M5", 110.16, 81.040], ["M5", 118.80, 81.040], ["M5", 127.44, 81.040], ["M5", 136.08, 81.040], ["M5", 144.72, 81.040],
  ["M5", 6.48, 91.792], ["M5", 15.12, 91.792], ["M5", 23.76, 91.792], ["M5", 32.40, 91.792], ["M5", 41.04, 91.792], ["M5", 49.68, 91.792], ["M5", 58.32, 91.792], ["M5", 66.96, 91.792], ["M5", 75.60, 91.792], ["M5", 84.24, 91.792], ["M5", 92.88, 91.792], ["M5", 101.52, 91.792], ["M5", 110.16, 91.792], ["M5", 118.80, 91.792], ["M5", 127.44, 91.792], ["M5", 136.08, 91.792], ["M5", 144.72, 91.792],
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
