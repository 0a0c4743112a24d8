include = "signoff/mve_tile_l4_eco2.limits.toml"
design = "designs/mve_tile_l4_eco2.json"

# The signed layout is the spare base's final, filled tile with ECO 2 made
# in its metal and via layers by the ECO stage, a variant of its own. The
# reference netlist is the patched RTL synthesized alone.
[vars]
start = "build/mve_tile_l4_spare/results/asap7/mve_tile_l4_spare/eco"
results = "build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco"

[files]
synth = "build/mve_tile_l4_eco2/synth/mve_tile_l4_eco2.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# FROZEN
# ECO 2 rewires spare cells and revision cells in the metal and via layers
# of the spare base's final, filled tile. No cell is added, removed, moved or
# resized, fill included, and the clock tree, ports, pins and outline stay.
# No routing layer is kept whole: every rewired pin takes a new VIA12 cut on
# its M1 pin (run 042), and the wires run on M2 to M6.
[frozen]
start = "$start/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a metal-only change: the cells and fill stay as placed, and the edits are routed from VIA12 to M6"

# GOALS OF ECO 2
# Set in the specification's ECO 2 section before the first ECO run. The
# ceiling on rerouted nets is derived from the cones by the stage's mapping
# step, which prints it before any routing.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 107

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_saturation_clear.request", "u_ring_node.u_saturation_clear.acknowledge", "u_ring_node.u_waits_clear.request", "u_ring_node.u_waits_clear.acknowledge"]
reason = "request and acknowledge of the four-phase clear handshakes of SAT_COUNT and CB_WAITS, added by ECO 1"

# POWER
# The engine feeds the tile through single-cut stacks from its M8 straps down
# to every M5 strap of the same net that they cross, and the feed points are
# those crossings in the tile's own frame. The R0 and MY copies have the same
# points. The lists follow the floorplan settings and the tile's outline.
[power]
workload = "test=workload"
# GENERATED FEED POINTS
# Written by flow/feed_points.py (make feed-points) down to the end marker.
sources.VDD = [
  ["M5", 0.54, 2.128], ["M5", 2.7, 2.128], ["M5", 4.86, 2.128], ["M5", 7.02, 2.128], ["M5", 9.18, 2.128], ["M5", 11.34, 2.128], ["M5", 13.5, 2.128], ["M5", 15.66, 2.128], ["M5", 17.82, 2.128], ["M5", 19.98, 2.128], ["M5", 22.14, 2.128], ["M5", 24.3, 2.128], ["M5", 26.46, 2.128], ["M5", 28.62, 2.128], ["M5", 30.78, 2.128], ["M5", 32.94, 2.128], ["M5", 35.1, 2.128], ["M5", 37.26, 2.128], ["M5", 39.42, 2.128], ["M5", 41.58, 2.128], ["M5", 43.74, 2.128], ["M5", 45.9, 2.128], ["M5", 48.06, 2.128], ["M5", 50.22, 2.128], ["M5", 52.38, 2.128], ["M5", 54.54, 2.128], ["M5", 56.7, 2.128], ["M5", 58.86, 2.128], ["M5", 61.02, 2.128], ["M5", 63.18, 2.128], ["M5", 65.34, 2.128], ["M5", 67.5, 2.128], ["M5", 69.66, 2.128], ["M5", 71.82, 2.128], ["M5", 73.98, 2.128], ["M5", 76.14, 2.128], ["M5", 78.3, 2.128], ["M5", 80.46, 2.128], ["M5", 82.62, 2.128], ["M5", 84.78, 2.128], ["M5", 86.94, 2.128], ["M5", 89.1, 2.128], ["M5", 91.26, 2.128], ["M5", 93.42, 2.128], ["M5", 95.58, 2.128], ["M5", 97.74, 2.128], ["M5", 99.9, 2.128], ["M5", 102.06, 2.128], ["M5", 104.22, 2.128], ["M5", 106.38, 2.128], ["M5", 108.54, 2.128], ["M5", 110.7, 2.128], ["M5", 112.86, 2.128], ["M5", 115.02, 2.128], ["M5", 117.18, 2.128], ["M5", 119.34, 2.128], ["M5", 121.5, 2.128], ["M5", 123.66, 2.128], ["M5", 125.82, 2.128], ["M5", 127.98, 2.128], ["M5", 130.14, 2.128], ["M5", 132.3, 2.128], ["M5", 134.46, 2.128], ["M5", 136.62, 2.128], ["M5", 138.78, 2.128], ["M5", 140.94, 2.128], ["M5", 143.1, 2.128], ["M5", 145.26, 2.128],
  ["M5", 0.54, 10.768], ["M5", 2.7, 10.768], ["M5", 4.86, 10.768], ["M5", 7.02, 10.768], ["M5", 9.18, 10.768], ["M5", 11.34, 10.768], ["M5", 13.5, 10.768], ["M5", 15.66, 10.768], ["M5", 17.82, 10.768], ["M5", 19.98, 10.768], ["M5", 22.14, 10.768], ["M5", 24.3, 10.768], ["M5", 26.46, 10.768], ["M5", 28.62, 10.768], ["M5", 30.78, 10.768], ["M5", 32.94, 10.768], ["M5", 35.1, 10.768], ["M5", 37.26, 10.768], ["M5", 39.42, 10.768], ["M5", 41.58, 10.768], ["M5", 43.74, 10.768], ["M5", 45.9, 10.768], ["M5", 48.06, 10.768], ["M5", 50.22, 10.768], ["M5", 52.38, 10.768], ["M5", 54.54, 10.768], ["M5", 56.7, 10.768], ["M5", 58.86, 10.768], ["M5", 61.02, 10.768], ["M5", 63.18, 10.768], ["M5", 65.34, 10.768], ["M5", 67.5, 10.768], ["M5", 69.66, 10.768], ["M5", 71.82, 10.768], ["M5", 73.98, 10.768], ["M5", 76.14, 10.768], ["M5", 78.3, 10.768], ["M5", 80.46, 10.768], ["M5", 82.62, 10.768], ["M5", 84.78, 10.768], ["M5", 86.94, 10.768], ["M5", 89.1, 10.768], ["M5", 91.26, 10.768], ["M5", 93.42, 10.768], ["M5", 95.58, 10.768], ["M5", 97.74, 10.768], ["M5", 99.9, 10.768], ["M5", 102.06, 10.768], ["M5", 104.22, 10.768], ["M5", 106.38, 10.768], ["M5", 108.54, 10.768], ["M5", 110.7, 10.768], ["M5", 112.86, 10.768], ["M5", 115.02, 10.768], ["M5", 117.18, 10.768], ["M5", 119.34, 10.768], ["M5", 121.5, 10.768], ["M5", 123.66, 10.768], ["M5", 125.82, 10.768], ["M5", 127.98, 10.768], ["M5", 130.14, 10.768], ["M5", 132.3, 10.768], ["M5", 134.46, 10.768], ["M5", 136.62, 10.768], ["M5", 138.78, 10.768], ["M5", 140.94, 10.768], ["M5", 143.1, 10.768], ["M5", 145.26, 10.768],
  ["M5", 0.54, 19.408], ["M5", 2.7, 19.408], ["M5", 4.86, 19.408], ["M5", 7.02, 19.408], ["M5", 9.18, 19.408], ["M5", 11.34, 19.408], ["M5", 13.5, 19.408], ["M5", 15.66, 19.408], ["M5", 17.82, 19.408], ["M5", 19.98, 19.408], ["M5", 22.14, 19.408], ["M5", 24.3, 19.408], ["M5", 26.46, 19.408], ["M5", 28.62, 19.408], ["M5", 30.78, 19.408], ["M5", 32.94, 19.408], ["M5", 35.1, 19.408], ["M5", 37.26, 19.408], ["M5", 39.42, 19.408], ["M5", 41.58, 19.408], ["M5", 43.74, 19.408], ["M5", 45.9, 19.408], ["M5", 48.06, 19.408], ["M5", 50.22, 19.408], ["M5", 52.38, 19.408], ["M5", 54.54, 19.408], ["M5", 56.7, 19.408], ["M5", 58.86, 19.408], ["M5", 61.02, 19.408], ["M5", 63.18, 19.408], ["M5", 65.34, 19.408], ["M5", 67.5, 19.408], ["M5", 69.66, 19.408], ["M5", 71.82, 19.408], ["M5", 73.98, 19.408], ["M5", 76.14, 19.408], ["M5", 78.3, 19.408], ["M5", 80.46, 19.408], ["M5", 82.62, 19.408], ["M5", 84.78, 19.408], ["M5", 86.94, 19.408], ["M5", 89.1, 19.408], ["M5", 91.26, 19.408], ["M5", 93.42, 19.408], ["M5", 95.58, 19.408], ["M5", 97.74, 19.408], ["M5", 99.9, 19.408], ["M5", 102.06, 19.408], ["M5", 104.22, 19.408], ["M5", 106.38, 19.408], ["M5", 108.54, 19.408], ["M5", 110.7, 19.408], ["M5", 112.86, 19.408], ["M5", 115.02, 19.408], ["M5", 117.18, 19.408], ["M5", 119.34, 19.408], ["M5", 121.5, 19.408], ["M5", 123.66, 19.408], ["M5", 125.82, 19.408], ["M5", 127.98, 19.408], ["M5", 130.14, 19.408], ["M5", 132.3, 19.408], ["M5", 134.46, 19.408], ["M5", 136.62, 19.408], ["M5", 138.78, 19.408], ["M5", 140.94, 19.408], ["M5", 143.1, 19.408], ["M5", 145.26, 19.408],
  ["M5", 0.54, 28.048], ["M5", 2.7, 28.048], ["M5", 4.86, 28.048], ["M5", 7.02, 28.048], ["M5", 9.18, 28.048], ["M5", 11.34, 28.048], ["M5", 13.5, 28.048], ["M5", 15.66, 28.048], ["M5", 17.82, 28.048], ["M5", 19.98, 28.048], ["M5", 22.14, 28.048], ["M5", 24.3, 28.048], ["M5", 26.46, 28.048], ["M5", 28.62, 28.048], ["M5", 30.78, 28.048], ["M5", 32.94, 28.048], ["M5", 35.1, 28.048], ["M5", 37.26, 28.048], ["M5", 39.42, 28.048], ["M5", 41.58, 28.048], ["M5", 43.74, 28.048], ["M5", 45.9, 28.048], ["M5", 48.06, 28.048], ["M5", 50.22, 28.048], ["M5", 52.38, 28.048], ["M5", 54.54, 28.048], ["M5", 56.7, 28.048], ["M5", 58.86, 28.048], ["M5", 61.02, 28.048], ["M5", 63.18, 28.048], ["M5", 65.34, 28.048], ["M5", 67.5, 28.048], ["M5", 69.66, 28.048], ["M5", 71.82, 28.048], ["M5", 73.98, 28.048], ["M5", 76.14, 28.048], ["M5", 78.3, 28.048], ["M5", 80.46, 28.048], ["M5", 82.62, 28.048], ["M5", 84.78, 28.048], ["M5", 86.94, 28.048], ["M5", 89.1, 28.048], ["M5", 91.26, 28.048], ["M5", 93.42, 28.048], ["M5", 95.58, 28.048], ["M5", 97.74, 28.048], ["M5", 99.9, 28.048], ["M5", 102.06, 28.048], ["M5", 104.22, 28.048], ["M5", 106.38, 28.048], ["M5", 108.54, 28.048], ["M5", 110.7, 28.048], ["M5", 112.86, 28.048], ["M5", 115.02, 28.048], ["M5", 117.18, 28.048], ["M5", 119.34, 28.048], ["M5", 121.5, 28.048], ["M5", 123.66, 28.048], ["M5", 125.82, 28.048], ["M5", 127.98, 28.048], ["M5", 130.14, 28.048], ["M5", 132.3, 28.048], ["M5", 134.46, 28.048], ["M5", 136.62, 28.048], ["M5", 138.78, 28.048], ["M5", 140.94, 28.048], ["M5", 143.1, 28.048], ["M5", 145.26, 28.048],
  ["M5", 0.54, 36.688], ["M5", 2.7, 36.688], ["M5", 4.86, 36.688], ["M5", 7.02, 36.688], ["M5", 9.18, 36.688], ["M5", 11.34, 36.688], ["M5", 13.5, 36.688], ["M5", 15.66, 36.688], ["M5", 17.82, 36.688], ["M5", 19.98, 36.688], ["M5", 22.14, 36.688], ["M5", 24.3, 36.688], ["M5", 26.46, 36.688], ["M5", 28.62, 36.688], ["M5", 30.78, 36.688], ["M5", 32.94, 36.688], ["M5", 35.1, 36.688], ["M5", 37.26, 36.688], ["M5", 39.42, 36.688], ["M5", 41.58, 36.688], ["M5", 43.74, 36.688], ["M5", 45.9, 36.688], ["M5", 48.06, 36.688], ["M5", 50.22, 36.688], ["M5", 52.38, 36.688], ["M5", 54.54, 36.688], ["M5", 56.7, 36.688], ["M5", 58.86, 36.688], ["M5", 61.02, 36.688], ["M5", 63.18, 36.688], ["M5", 65.34, 36.688], ["M5", 67.5, 36.688], ["M5", 69.66, 36.688], ["M5", 71.82, 36.688], ["M5", 73.98, 36.688], ["M5", 76.14, 36.688], ["M5", 78.3, 36.688], ["M5", 80.46, 36.688], ["M5", 82.62, 36.688], ["M5", 84.78, 36.688], ["M5", 86.94, 36.688], ["M5", 89.1, 36.688], ["M5", 91.26, 36.688], ["M5", 93.42, 36.688], ["M5", 95.58, 36.688], ["M5", 97.74, 36.688], ["M5", 99.9, 36.688], ["M5", 102.06, 36.688], ["M5", 104.22, 36.688], ["M5", 106.38, 36.688], ["M5", 108.54, 36.688], ["M5", 110.7, 36.688], ["M5", 112.86, 36.688], ["M5", 115.02, 36.688], ["M5", 117.18, 36.688], ["M5", 119.34, 36.688], ["M5", 121.5, 36.688], ["M5", 123.66, 36.688], ["M5", 125.82, 36.688], ["M5", 127.98, 36.688], ["M5", 130.14, 36.688], ["M5", 132.3, 36.688], ["M5", 134.46, 36.688], ["M5", 136.62, 36.688], ["M5", 138.78, 36.688], ["M5", 140.94, 36.688], ["M5", 143.1, 36.688], ["M5", 145.26, 36.688],
  ["M5", 0.54, 45.328], ["M5", 2.7, 45.328], ["M5", 4.86, 45.328], ["M5", 7.02, 45.328], ["M5", 9.18, 45.328], ["M5", 11.34, 45.328], ["M5", 13.5, 45.328], ["M5", 15.66, 45.328], ["M5", 17.82, 45.328], ["M5", 19.98, 45.328], ["M5", 22.14, 45.328], ["M5", 24.3, 45.328], ["M5", 26.46, 45.328], ["M5", 28.62, 45.328], ["M5", 30.78, 45.328], ["M5", 32.94, 45.328], ["M5", 35.1, 45.328], ["M5", 37.26, 45.328], ["M5", 39.42, 45.328], ["M5", 41.58, 45.328], ["M5", 43.74, 45.328], ["M5", 45.9, 45.328], ["M5", 48.06, 45.328], ["M5", 50.22, 45.328], ["M5", 52.38, 45.328], ["M5", 54.54, 45.328], ["M5", 56.7, 45.328], ["M5", 58.86, 45.328], ["M5", 61.02, 45.328], ["M5", 63.18, 45.328], ["M5", 65.34, 45.328], ["M5", 67.5, 45.328], ["M5", 69.66, 45.328], ["M5", 71.82, 45.328], ["M5", 73.98, 45.328], ["M5", 76.14, 45.328], ["M5", 78.3, 45.328], ["M5", 80.46, 45.328], ["M5", 82.62, 45.328], ["M5", 84.78, 45.328], ["M5", 86.94, 45.328], ["M5", 89.1, 45.328], ["M5", 91.26, 45.328], ["M5", 93.42, 45.328], ["M5", 95.58, 45.328], ["M5", 97.74, 45.328], ["M5", 99.9, 45.328], ["M5", 102.06, 45.328], ["M5", 104.22, 45.328], ["M5", 106.38, 45.328], ["M5", 108.54, 45.328], ["M5", 110.7, 45.328], ["M5", 112.86, 45.328], ["M5", 115.02, 45.328], ["M5", 117.18, 45.328], ["M5", 119.34, 45.328], ["M5", 121.5, 45.328], ["M5", 123.66, 45.328], ["M5", 125.82, 45.328], ["M5", 127.98, 45.328], ["M5", 130.14, 45.328], ["M5", 132.3, 45.328], ["M5", 134.46, 45.328], ["M5", 136.62, 45.328], ["M5", 138.78, 45.328], ["M5", 140.94, 45.328], ["M5", 143.1, 45.328], ["M5", 145.26, 45.328],
  ["M5", 0.54, 53.968], ["M5", 2.7, 53.968], ["M5", 4.86, 53.968], ["M5", 7.02, 53.968], ["M5", 9.18, 53.968], ["M5", 11.34, 53.968], ["M5", 13.5, 53.968], ["M5", 15.66, 53.968], ["M5", 17.82, 53.968], ["M5", 19.98, 53.968], ["M5", 22.14, 53.968], ["M5", 24.3, 53.968], ["M5", 26.46, 53.968], ["M5", 28.62, 53.968], ["M5", 30.78, 53.968], ["M5", 32.94, 53.968], ["M5", 35.1, 53.968], ["M5", 37.26, 53.968], ["M5", 39.42, 53.968], ["M5", 41.58, 53.968], ["M5", 43.74, 53.968], ["M5", 45.9, 53.968], ["M5", 48.06, 53.968], ["M5", 50.22, 53.968], ["M5", 52.38, 53.968], ["M5", 54.54, 53.968], ["M5", 56.7, 53.968], ["M5", 58.86, 53.968], ["M5", 61.02, 53.968], ["M5", 63.18, 53.968], ["M5", 65.34, 53.968], ["M5", 67.5, 53.968], ["M5", 69.66, 53.968], ["M5", 71.82, 53.968], ["M5", 73.98, 53.968], ["M5", 76.14, 53.968], ["M5", 78.3, 53.968], ["M5", 80.46, 53.968], ["M5", 82.62, 53.968], ["M5", 84.78, 53.968], ["M5", 86.94, 53.968], ["M5", 89.1, 53.968], ["M5", 91.26, 53.968], ["M5", 93.42, 53.968], ["M5", 95.58, 53.968], ["M5", 97.74, 53.968], ["M5", 99.9, 53.968], ["M5", 102.06, 53.968], ["M5", 104.22, 53.968], ["M5", 106.38, 53.968], ["M5", 108.54, 53.968], ["M5", 110.7, 53.968], ["M5", 112.86, 53.968], ["M5", 115.02, 53.968], ["M5", 117.18, 53.968], ["M5", 119.34, 53.968], ["M5", 121.5, 53.968], ["M5", 123.66, 53.968], ["M5", 125.82, 53.968], ["M5", 127.98, 53.968], ["M5", 130.14, 53.968], ["M5", 132.3, 53.968], ["M5", 134.46, 53.968], ["M5", 136.62, 53.968], ["M5", 138.78, 53.968], ["M5", 140.94, 53.968], ["M5", 143.1, 53.968], ["M5", 145.26, 53.968],
  ["M5", 0.54, 62.608], ["M5", 2.7, 62.608], ["M5", 4.86, 62.608], ["M5", 7.02, 62.608], ["M5", 9.18, 62.608], ["M5", 11.34, 62.608], ["M5", 13.5, 62.608], ["M5", 15.66, 62.608], ["M5", 17.82, 62.608], ["M5", 19.98, 62.608], ["M5", 22.14, 62.608], ["M5", 24.3, 62.608], ["M5", 26.46, 62.608], ["M5", 28.62, 62.608], ["M5", 30.78, 62.608], ["M5", 32.94, 62.608], ["M5", 35.1, 62.608], ["M5", 37.26, 62.608], ["M5", 39.42, 62.608], ["M5", 41.58, 62.608], ["M5", 43.74, 62.608], ["M5", 45.9, 62.608], ["M5", 48.06, 62.608], ["M5", 50.22, 62.608], ["M5", 52.38, 62.608], ["M5", 54.54, 62.608], ["M5", 56.7, 62.608], ["M5", 58.86, 62.608], ["M5", 61.02, 62.608], ["M5", 63.18, 62.608], ["M5", 65.34, 62.608], ["M5", 67.5, 62.608], ["M5", 69.66, 62.608], ["M5", 71.82, 62.608], ["M5", 73.98, 62.608], ["M5", 76.14, 62.608], ["M5", 78.3, 62.608], ["M5", 80.46, 62.608], ["M5", 82.62, 62.608], ["M5", 84.78, 62.608], ["M5", 86.94, 62.608], ["M5", 89.1, 62.608], ["M5", 91.26, 62.608], ["M5", 93.42, 62.608], ["M5", 95.58, 62.608], ["M5", 97.74, 62.608], ["M5", 99.9, 62.608], ["M5", 102.06, 62.608], ["M5", 104.22, 62.608], ["M5", 106.38, 62.608], ["M5", 108.54, 62.608], ["M5", 110.7, 62.608], ["M5", 112.86, 62.608], ["M5", 115.02, 62.608], ["M5", 117.18, 62.608], ["M5", 119.34, 62.608], ["M5", 121.5, 62.608], ["M5", 123.66, 62.608], ["M5", 125.82, 62.608], ["M5", 127.98, 62.608], ["M5", 130.14, 62.608], ["M5", 132.3, 62.608], ["M5", 134.46, 62.608], ["M5", 136.62, 62.608], ["M5", 138.78, 62.608], ["M5", 140.94, 62.608], ["M5", 143.1, 62.608], ["M5", 145.26, 62.608],
  ["M5", 0.54, 71.248], ["M5", 2.7, 71.248], ["M5", 4.86, 71.248], ["M5", 7.02, 71.248], ["M5", 9.18, 71.248], ["M5", 11.34, 71.248], ["M5", 13.5, 71.248], ["M5", 15.66, 71.248], ["M5", 17.82, 71.248], ["M5", 19.98, 71.248], ["M5", 22.14, 71.248], ["M5", 24.3, 71.248], ["M5", 26.46, 71.248], ["M5", 28.62, 71.248], ["M5", 30.78, 71.248], ["M5", 32.94, 71.248], ["M5", 35.1, 71.248], ["M5", 37.26, 71.248], ["M5", 39.42, 71.248], ["M5", 41.58, 71.248], ["M5", 43.74, 71.248], ["M5", 45.9, 71.248], ["M5", 48.06, 71.248], ["M5", 50.22, 71.248], ["M5", 52.38, 71.248], ["M5", 54.54, 71.248], ["M5", 56.7, 71.248], ["M5", 58.86, 71.248], ["M5", 61.02, 71.248], ["M5", 63.18, 71.248], ["M5", 65.34, 71.248], ["M5", 67.5, 71.248], ["M5", 69.66, 71.248], ["M5", 71.82, 71.248], ["M5", 73.98, 71.248], ["M5", 76.14, 71.248], ["M5", 78.3, 71.248], ["M5", 80.46, 71.248], ["M5", 82.62, 71.248], ["M5", 84.78, 71.248], ["M5", 86.94, 71.248], ["M5", 89.1, 71.248], ["M5", 91.26, 71.248], ["M5", 93.42, 71.248], ["M5", 95.58, 71.248], ["M5", 97.74, 71.248], ["M5", 99.9, 71.248], ["M5", 102.06, 71.248], ["M5", 104.22, 71.248], ["M5", 106.38, 71.248], ["M5", 108.54, 71.248], ["M5", 110.7, 71.248], ["M5", 112.86, 71.248], ["M5", 115.02, 71.248], ["M5", 117.18, 71.248], ["M5", 119.34, 71.248], ["M5", 121.5, 71.248], ["M5", 123.66, 71.248], ["M5", 125.82, 71.248], ["M5", 127.98, 71.248], ["M5", 130.14, 71.248], ["M5", 132.3, 71.248], ["M5", 134.46, 71.248], ["M5", 136.62, 71.248], ["M5", 138.78, 71.248], ["M5", 140.94, 71.248], ["M5", 143.1, 71.248], ["M5", 145.26, 71.248],
  ["M5", 0.54, 79.888], ["M5", 2.7, 79.888], ["M5", 4.86, 79.888], ["M5", 7.02, 79.888], ["M5", 9.18, 79.888], ["M5", 11.34, 79.888], ["M5", 13.5, 79.888], ["M5", 15.66, 79.888], ["M5", 17.82, 79.888], ["M5", 19.98, 79.888], ["M5", 22.14, 79.888], ["M5", 24.3, 79.888], ["M5", 26.46, 79.888], ["M5", 28.62, 79.888], ["M5", 30.78, 79.888], ["M5", 32.94, 79.888], ["M5", 35.1, 79.888], ["M5", 37.26, 79.888], ["M5", 39.42, 79.888], ["M5", 41.58, 79.888], ["M5", 43.74, 79.888], ["M5", 45.9, 79.888], ["M5", 48.06, 79.888], ["M5", 50.22, 79.888], ["M5", 52.38, 79.888], ["M5", 54.54, 79.888], ["M5", 56.7, 79.888], ["M5", 58.86, 79.888], ["M5", 61.02, 79.888], ["M5", 63.18, 79.888], ["M5", 65.34, 79.888], ["M5", 67.5, 79.888], ["M5", 69.66, 79.888], ["M5", 71.82, 79.888], ["M5", 73.98, 79.888], ["M5", 76.14, 79.888], ["M5", 78.3, 79.888], ["M5", 80.46, 79.888], ["M5", 82.62, 79.888], ["M5", 84.78, 79.888], ["M5", 86.94, 79.888], ["M5", 89.1, 79.888], ["M5", 91.26, 79.888], ["M5", 93.42, 79.888], ["M5", 95.58, 79.888], ["M5", 97.74, 79.888], ["M5", 99.9, 79.888], ["M5", 102.06, 79.888], ["M5", 104.22, 79.888], ["M5", 106.38, 79.888], ["M5", 108.54, 79.888], ["M5", 110.7, 79.888], ["M5", 112.86, 79.888], ["M5", 115.02, 79.888], ["M5", 117.18, 79.888], ["M5", 119.34, 79.888], ["M5", 121.5, 79.888], ["M5", 123.66, 79.888], ["M5", 125.82, 79.888], ["M5", 127.98, 79.888], ["M5", 130.14, 79.888], ["M5", 132.3, 79.888], ["M5", 134.46, 79.888], ["M5", 136.62, 79.888], ["M5", 138.78, 79.888], ["M5", 140.94, 79.888], ["M5", 143.1, 79.888], ["M5", 145.26, 79.888],
  ["M5", 0.54, 88.528], ["M5", 2.7, 88.528], ["M5", 4.86, 88.528], ["M5", 7.02, 88.528], ["M5", 9.18, 88.528], ["M5", 11.34, 88.528], ["M5", 13.5, 88.528], ["M5", 15.66, 88.528], ["M5", 17.82, 88.528], ["M5", 19.98, 88.528], ["M5", 22.14, 88.528], ["M5", 24.3, 88.528], ["M5", 26.46, 88.528], ["M5", 28.62, 88.528], ["M5", 30.78, 88.528], ["M5", 32.94, 88.528], ["M5", 35.1, 88.528], ["M5", 37.26, 88.528], ["M5", 39.42, 88.528], ["M5", 41.58, 88.528], ["M5", 43.74, 88.528], ["M5", 45.9, 88.528], ["M5", 48.06, 88.528], ["M5", 50.22, 88.528], ["M5", 52.38, 88.528], ["M5", 54.54, 88.528], ["M5", 56.7, 88.528], ["M5", 58.86, 88.528], ["M5", 61.02, 88.528], ["M5", 63.18, 88.528], ["M5", 65.34, 88.528], ["M5", 67.5, 88.528], ["M5", 69.66, 88.528], ["M5", 71.82, 88.528], ["M5", 73.98, 88.528], ["M5", 76.14, 88.528], ["M5", 78.3, 88.528], ["M5", 80.46, 88.528], ["M5", 82.62, 88.528], ["M5", 84.78, 88.528], ["M5", 86.94, 88.528], ["M5", 89.1, 88.528], ["M5", 91.26, 88.528], ["M5", 93.42, 88.528], ["M5", 95.58, 88.528], ["M5", 97.74, 88.528], ["M5", 99.9, 88.528], ["M5", 102.06, 88.528], ["M5", 104.22, 88.528], ["M5", 106.38, 88.528], ["M5", 108.54, 88.528], ["M5", 110.7, 88.528], ["M5", 112.86, 88.528], ["M5", 115.02, 88.528], ["M5", 117.18, 88.528], ["M5", 119.34, 88.528], ["M5", 121.5, 88.528], ["M5", 123.66, 88.528], ["M5", 125.82, 88.528], ["M5", 127.98, 88.528], ["M5", 130.14, 88.528], ["M5", 132.3, 88.528], ["M5", 134.46, 88.528], ["M5", 136.62, 88.528], ["M5", 138.78, 88.528], ["M5", 140.94, 88.528], ["M5", 143.1, 88.528], ["M5", 145.26, 88.528],
]
sources.VSS = [
  ["M5", 1.62, 6.352], ["M5", 3.78, 6.352], ["M5", 5.94, 6.352], ["M5", 8.1, 6.352], ["M5", 10.26, 6.352], ["M5", 12.42, 6.352], ["M5", 14.58, 6.352], ["M5", 16.74, 6.352], ["M5", 18.9, 6.352], ["M5", 21.06, 6.352], ["M5", 23.22, 6.352], ["M5", 25.38, 6.352], ["M5", 27.54, 6.352], ["M5", 29.7, 6.352], ["M5", 31.86, 6.352], ["M5", 34.02, 6.352], ["M5", 36.18, 6.352], ["M5", 38.34, 6.352], ["M5", 40.5, 6.352], ["M5", 42.66, 6.352], ["M5", 44.82, 6.352], ["M5", 46.98, 6.352], ["M5", 49.14, 6.352], ["M5", 51.3, 6.352], ["M5", 53.46, 6.352], ["M5", 55.62, 6.352], ["M5", 57.78, 6.352], ["M5", 59.94, 6.352], ["M5", 62.1, 6.352], ["M5", 64.26, 6.352], ["M5", 66.42, 6.352], ["M5", 68.58, 6.352], ["M5", 70.74, 6.352], ["M5", 72.9, 6.352], ["M5", 75.06, 6.352], ["M5", 77.22, 6.352], ["M5", 79.38, 6.352], ["M5", 81.54, 6.352], ["M5", 83.7, 6.352], ["M5", 85.86, 6.352], ["M5", 88.02, 6.352], ["M5", 90.18, 6.352], ["M5", 92.34, 6.352], ["M5", 94.5, 6.352], ["M5", 96.66, 6.352], ["M5", 98.82, 6.352], ["M5", 100.98, 6.352], ["M5", 103.14, 6.352], ["M5", 105.3, 6.352], ["M5", 107.46, 6.352], ["M5", 109.62, 6.352], ["M5", 111.78, 6.352], ["M5", 113.94, 6.352], ["M5", 116.1, 6.352], ["M5", 118.26, 6.352], ["M5", 120.42, 6.352], ["M5", 122.58, 6.352], ["M5", 124.74, 6.352], ["M5", 126.9, 6.352], ["M5", 129.06, 6.352], ["M5", 131.22, 6.352], ["M5", 133.38, 6.352], ["M5", 135.54, 6.352], ["M5", 137.7, 6.352], ["M5", 139.86, 6.352], ["M5", 142.02, 6.352], ["M5", 144.18, 6.352], ["M5", 146.34, 6.352],
  ["M5", 1.62, 14.992], ["M5", 3.78, 14.992], ["M5", 5.94, 14.992], ["M5", 8.1, 14.992], ["M5", 10.26, 14.992], ["M5", 12.42, 14.992], ["M5", 14.58, 14.992], ["M5", 16.74, 14.992], ["M5", 18.9, 14.992], ["M5", 21.06, 14.992], ["M5", 23.22, 14.992], ["M5", 25.38, 14.992], ["M5", 27.54, 14.992], ["M5", 29.7, 14.992], ["M5", 31.86, 14.992], ["M5", 34.02, 14.992], ["M5", 36.18, 14.992], ["M5", 38.34, 14.992], ["M5", 40.5, 14.992], ["M5", 42.66, 14.992], ["M5", 44.82, 14.992], ["M5", 46.98, 14.992], ["M5", 49.14, 14.992], ["M5", 51.3, 14.992], ["M5", 53.46, 14.992], ["M5", 55.62, 14.992], ["M5", 57.78, 14.992], ["M5", 59.94, 14.992], ["M5", 62.1, 14.992], ["M5", 64.26, 14.992], ["M5", 66.42, 14.992], ["M5", 68.58, 14.992], ["M5", 70.74, 14.992], ["M5", 72.9, 14.992], ["M5", 75.06, 14.992], ["M5", 77.22, 14.992], ["M5", 79.38, 14.992], ["M5", 81.54, 14.992], ["M5", 83.7, 14.992], ["M5", 85.86, 14.992], ["M5", 88.02, 14.992], ["M5", 90.18, 14.992], ["M5", 92.34, 14.992], ["M5", 94.5, 14.992], ["M5", 96.66, 14.992], ["M5", 98.82, 14.992], ["M5", 100.98, 14.992], ["M5", 103.14, 14.992], ["M5", 105.3, 14.992], ["M5", 107.46, 14.992], ["M5", 109.62, 14.992], ["M5", 111.78, 14.992], ["M5", 113.94, 14.992], ["M5", 116.1, 14.992], ["M5", 118.26, 14.992], ["M5", 120.42, 14.992], ["M5", 122.58, 14.992], ["M5", 124.74, 14.992], ["M5", 126.9, 14.992], ["M5", 129.06, 14.992], ["M5", 131.22, 14.992], ["M5", 133.38, 14.992], ["M5", 135.54, 14.992], ["M5", 137.7, 14.992], ["M5", 139.86, 14.992], ["M5", 142.02, 14.992], ["M5", 144.18, 14.992], ["M5", 146.34, 14.992],
  ["M5", 1.62, 23.632], ["M5", 3.78, 23.632], ["M5", 5.94, 23.632], ["M5", 8.1, 23.632], ["M5", 10.26, 23.632], ["M5", 12.42, 23.632], ["M5", 14.58, 23.632], ["M5", 16.74, 23.632], ["M5", 18.9, 23.632], ["M5", 21.06, 23.632], ["M5", 23.22, 23.632], ["M5", 25.38, 23.632], ["M5", 27.54, 23.632], ["M5", 29.7, 23.632], ["M5", 31.86, 23.632], ["M5", 34.02, 23.632], ["M5", 36.18, 23.632], ["M5", 38.34, 23.632], ["M5", 40.5, 23.632], ["M5", 42.66, 23.632], ["M5", 44.82, 23.632], ["M5", 46.98, 23.632], ["M5", 49.14, 23.632], ["M5", 51.3, 23.632], ["M5", 53.46, 23.632], ["M5", 55.62, 23.632], ["M5", 57.78, 23.632], ["M5", 59.94, 23.632], ["M5", 62.1, 23.632], ["M5", 64.26, 23.632], ["M5", 66.42, 23.632], ["M5", 68.58, 23.632], ["M5", 70.74, 23.632], ["M5", 72.9, 23.632], ["M5", 75.06, 23.632], ["M5", 77.22, 23.632], ["M5", 79.38, 23.632], ["M5", 81.54, 23.632], ["M5", 83.7, 23.632], ["M5", 85.86, 23.632], ["M5", 88.02, 23.632], ["M5", 90.18, 23.632], ["M5", 92.34, 23.632], ["M5", 94.5, 23.632], ["M5", 96.66, 23.632], ["M5", 98.82, 23.632], ["M5", 100.98, 23.632], ["M5", 103.14, 23.632], ["M5", 105.3, 23.632], ["M5", 107.46, 23.632], ["M5", 109.62, 23.632], ["M5", 111.78, 23.632], ["M5", 113.94, 23.632], ["M5", 116.1, 23.632], ["M5", 118.26, 23.632], ["M5", 120.42, 23.632], ["M5", 122.58, 23.632], ["M5", 124.74, 23.632], ["M5", 126.9, 23.632], ["M5", 129.06, 23.632], ["M5", 131.22, 23.632], ["M5", 133.38, 23.632], ["M5", 135.54, 23.632], ["M5", 137.7, 23.632], ["M5", 139.86, 23.632], ["M5", 142.02, 23.632], ["M5", 144.18, 23.632], ["M5", 146.34, 23.632],
  ["M5", 1.62, 32.272], ["M5", 3.78, 32.272], ["M5", 5.94, 32.272], ["M5", 8.1, 32.272], ["M5", 10.26, 32.272], ["M5", 12.42, 32.272], ["M5", 14.58, 32.272], ["M5", 16.74, 32.272], ["M5", 18.9, 32.272], ["M5", 21.06, 32.272], ["M5", 23.22, 32.272], ["M5", 25.38, 32.272], ["M5", 27.54, 32.272], ["M5", 29.7, 32.272], ["M5", 31.86, 32.272], ["M5", 34.02, 32.272], ["M5", 36.18, 32.272], ["M5", 38.34, 32.272], ["M5", 40.5, 32.272], ["M5", 42.66, 32.272], ["M5", 44.82, 32.272], ["M5", 46.98, 32.272], ["M5", 49.14, 32.272], ["M5", 51.3, 32.272], ["M5", 53.46, 32.272], ["M5", 55.62, 32.272], ["M5", 57.78, 32.272], ["M5", 59.94, 32.272], ["M5", 62.1, 32.272], ["M5", 64.26, 32.272], ["M5", 66.42, 32.272], ["M5", 68.58, 32.272], ["M5", 70.74, 32.272], ["M5", 72.9, 32.272], ["M5", 75.06, 32.272], ["M5", 77.22, 32.272], ["M5", 79.38, 32.272], ["M5", 81.54, 32.272], ["M5", 83.7, 32.272], ["M5", 85.86, 32.272], ["M5", 88.02, 32.272], ["M5", 90.18, 32.272], ["M5", 92.34, 32.272], ["M5", 94.5, 32.272], ["M5", 96.66, 32.272], ["M5", 98.82, 32.272], ["M5", 100.98, 32.272], ["M5", 103.14, 32.272], ["M5", 105.3, 32.272], ["M5", 107.46, 32.272], ["M5", 109.62, 32.272], ["M5", 111.78, 32.272], ["M5", 113.94, 32.272], ["M5", 116.1, 32.272], ["M5", 118.26, 32.272], ["M5", 120.42, 32.272], ["M5", 122.58, 32.272], ["M5", 124.74, 32.272], ["M5", 126.9, 32.272], ["M5", 129.06, 32.272], ["M5", 131.22, 32.272], ["M5", 133.38, 32.272], ["M5", 135.54, 32.272], ["M5", 137.7, 32.272], ["M5", 139.86, 32.272], ["M5", 142.02, 32.272], ["M5", 144.18, 32.272], ["M5", 146.34, 32.272],
  ["M5", 1.62, 40.912], ["M5", 3.78, 40.912], ["M5", 5.94, 40.912], ["M5", 8.1, 40.912], ["M5", 10.26, 40.912], ["M5", 12.42, 40.912], ["M5", 14.58, 40.912], ["M5", 16.74, 40.912], ["M5", 18.9, 40.912], ["M5", 21.06, 40.912], ["M5", 23.22, 40.912], ["M5", 25.38, 40.912], ["M5", 27.54, 40.912], ["M5", 29.7, 40.912], ["M5", 31.86, 40.912], ["M5", 34.02, 40.912], ["M5", 36.18, 40.912], ["M5", 38.34, 40.912], ["M5", 40.5, 40.912], ["M5", 42.66, 40.912], ["M5", 44.82, 40.912], ["M5", 46.98, 40.912], ["M5", 49.14, 40.912], ["M5", 51.3, 40.912], ["M5", 53.46, 40.912], ["M5", 55.62, 40.912], ["M5", 57.78, 40.912], ["M5", 59.94, 40.912], ["M5", 62.1, 40.912], ["M5", 64.26, 40.912], ["M5", 66.42, 40.912], ["M5", 68.58, 40.912], ["M5", 70.74, 40.912], ["M5", 72.9, 40.912], ["M5", 75.06, 40.912], ["M5", 77.22, 40.912], ["M5", 79.38, 40.912], ["M5", 81.54, 40.912], ["M5", 83.7, 40.912], ["M5", 85.86, 40.912], ["M5", 88.02, 40.912], ["M5", 90.18, 40.912], ["M5", 92.34, 40.912], ["M5", 94.5, 40.912], ["M5", 96.66, 40.912], ["M5", 98.82, 40.912], ["M5", 100.98, 40.912], ["M5", 103.14, 40.912], ["M5", 105.3, 40.912], ["M5", 107.46, 40.912], ["M5", 109.62, 40.912], ["M5", 111.78, 40.912], ["M5", 113.94, 40.912], ["M5", 116.1, 40.912], ["M5", 118.26, 40.912], ["M5", 120.42, 40.912], ["M5", 122.58, 40.912], ["M5", 124.74, 40.912], ["M5", 126.9, 40.912], ["M5", 129.06, 40.912], ["M5", 131.22, 40.912], ["M5", 133.38, 40.912], ["M5", 135.54, 40.912], ["M5", 137.7, 40.912], ["M5", 139.86, 40.912], ["M5", 142.02, 40.912], ["M5", 144.18, 40.912], ["M5", 146.34, 40.912],
  ["M5", 1.62, 49.552], ["M5", 3.78, 49.552], ["M5", 5.94, 49.552], ["M5", 8.1, 49.552], ["M5", 10.26, 49.552], ["M5", 12.42, 49.552], ["M5", 14.58, 49.552], ["M5", 16.74, 49.552], ["M5", 18.9, 49.552], ["M5", 21.06, 49.552], ["M5", 23.22, 49.552], ["M5", 25.38, 49.552], ["M5", 27.54, 49.552], ["M5", 29.7, 49.552], ["M5", 31.86, 49.552], ["M5", 34.02, 49.552], ["M5", 36.18, 49.552], ["M5", 38.34, 49.552], ["M5", 40.5, 49.552], ["M5", 42.66, 49.552], ["M5", 44.82, 49.552], ["M5", 46.98, 49.552], ["M5", 49.14, 49.552], ["M5", 51.3, 49.552], ["M5", 53.46, 49.552], ["M5", 55.62, 49.552], ["M5", 57.78, 49.552], ["M5", 59.94, 49.552], ["M5", 62.1, 49.552], ["M5", 64.26, 49.552], ["M5", 66.42, 49.552], ["M5", 68.58, 49.552], ["M5", 70.74, 49.552], ["M5", 72.9, 49.552], ["M5", 75.06, 49.552], ["M5", 77.22, 49.552], ["M5", 79.38, 49.552], ["M5", 81.54, 49.552], ["M5", 83.7, 49.552], ["M5", 85.86, 49.552], ["M5", 88.02, 49.552], ["M5", 90.18, 49.552], ["M5", 92.34, 49.552], ["M5", 94.5, 49.552], ["M5", 96.66, 49.552], ["M5", 98.82, 49.552], ["M5", 100.98, 49.552], ["M5", 103.14, 49.552], ["M5", 105.3, 49.552], ["M5", 107.46, 49.552], ["M5", 109.62, 49.552], ["M5", 111.78, 49.552], ["M5", 113.94, 49.552], ["M5", 116.1, 49.552], ["M5", 118.26, 49.552], ["M5", 120.42, 49.552], ["M5", 122.58, 49.552], ["M5", 124.74, 49.552], ["M5", 126.9, 49.552], ["M5", 129.06, 49.552], ["M5", 131.22, 49.552], ["M5", 133.38, 49.552], ["M5", 135.54, 49.552], ["M5", 137.7, 49.552], ["M5", 139.86, 49.552], ["M5", 142.02, 49.552], ["M5", 144.18, 49.552], ["M5", 146.34, 49.552],
  ["M5", 1.62, 58.192], ["M5", 3.78, 58.192], ["M5", 5.94, 58.192], ["M5", 8.1, 58.192], ["M5", 10.26, 58.192], ["M5", 12.42, 58.192], ["M5", 14.58, 58.192], ["M5", 16.74, 58.192], ["M5", 18.9, 58.192], ["M5", 21.06, 58.192], ["M5", 23.22, 58.192], ["M5", 25.38, 58.192], ["M5", 27.54, 58.192], ["M5", 29.7, 58.192], ["M5", 31.86, 58.192], ["M5", 34.02, 58.192], ["M5", 36.18, 58.192], ["M5", 38.34, 58.192], ["M5", 40.5, 58.192], ["M5", 42.66, 58.192], ["M5", 44.82, 58.192], ["M5", 46.98, 58.192], ["M5", 49.14, 58.192], ["M5", 51.3, 58.192], ["M5", 53.46, 58.192], ["M5", 55.62, 58.192], ["M5", 57.78, 58.192], ["M5", 59.94, 58.192], ["M5", 62.1, 58.192], ["M5", 64.26, 58.192], ["M5", 66.42, 58.192], ["M5", 68.58, 58.192], ["M5", 70.74, 58.192], ["M5", 72.9, 58.192], ["M5", 75.06, 58.192], ["M5", 77.22, 58.192], ["M5", 79.38, 58.192], ["M5", 81.54, 58.192], ["M5", 83.7, 58.192], ["M5", 85.86, 58.192], ["M5", 88.02, 58.192], ["M5", 90.18, 58.192], ["M5", 92.34, 58.192], ["M5", 94.5, 58.192], ["M5", 96.66, 58.192], ["M5", 98.82, 58.192], ["M5", 100.98, 58.192], ["M5", 103.14, 58.192], ["M5", 105.3, 58.192], ["M5", 107.46, 58.192], ["M5", 109.62, 58.192], ["M5", 111.78, 58.192], ["M5", 113.94, 58.192], ["M5", 116.1, 58.192], ["M5", 118.26, 58.192], ["M5", 120.42, 58.192], ["M5", 122.58, 58.192], ["M5", 124.74, 58.192], ["M5", 126.9, 58.192], ["M5", 129.06, 58.192], ["M5", 131.22, 58.192], ["M5", 133.38, 58.192], ["M5", 135.54, 58.192], ["M5", 137.7, 58.192], ["M5", 139.86, 58.192], ["M5", 142.02, 58.192], ["M5", 144.18, 58.192], ["M5", 146.34, 58.192],
  ["M5", 1.62, 66.832], ["M5", 3.78, 66.832], ["M5", 5.94, 66.832], ["M5", 8.1, 66.832], ["M5", 10.26, 66.832], ["M5", 12.42, 66.832], ["M5", 14.58, 66.832], ["M5", 16.74, 66.832], ["M5", 18.9, 66.832], ["M5", 21.06, 66.832], ["M5", 23.22, 66.832], ["M5", 25.38, 66.832], ["M5", 27.54, 66.832], ["M5", 29.7, 66.832], ["M5", 31.86, 66.832], ["M5", 34.02, 66.832], ["M5", 36.18, 66.832], ["M5", 38.34, 66.832], ["M5", 40.5, 66.832], ["M5", 42.66, 66.832], ["M5", 44.82, 66.832], ["M5", 46.98, 66.832], ["M5", 49.14, 66.832], ["M5", 51.3, 66.832], ["M5", 53.46, 66.832], ["M5", 55.62, 66.832], ["M5", 57.78, 66.832], ["M5", 59.94, 66.832], ["M5", 62.1, 66.832], ["M5", 64.26, 66.832], ["M5", 66.42, 66.832], ["M5", 68.58, 66.832], ["M5", 70.74, 66.832], ["M5", 72.9, 66.832], ["M5", 75.06, 66.832], ["M5", 77.22, 66.832], ["M5", 79.38, 66.832], ["M5", 81.54, 66.832], ["M5", 83.7, 66.832], ["M5", 85.86, 66.832], ["M5", 88.02, 66.832], ["M5", 90.18, 66.832], ["M5", 92.34, 66.832], ["M5", 94.5, 66.832], ["M5", 96.66, 66.832], ["M5", 98.82, 66.832], ["M5", 100.98, 66.832], ["M5", 103.14, 66.832], ["M5", 105.3, 66.832], ["M5", 107.46, 66.832], ["M5", 109.62, 66.832], ["M5", 111.78, 66.832], ["M5", 113.94, 66.832], ["M5", 116.1, 66.832], ["M5", 118.26, 66.832], ["M5", 120.42, 66.832], ["M5", 122.58, 66.832], ["M5", 124.74, 66.832], ["M5", 126.9, 66.832], ["M5", 129.06, 66.832], ["M5", 131.22, 66.832], ["M5", 133.38, 66.832], ["M5", 135.54, 66.832], ["M5", 137.7, 66.832], ["M5", 139.86, 66.832], ["M5", 142.02, 66.832], ["M5", 144.18, 66.832], ["M5", 146.34, 66.832],
  ["M5", 1.62, 75.472], ["M5", 3.78, 75.472], ["M5", 5.94, 75.472], ["M5", 8.1, 75.472], ["M5", 10.26, 75.472], ["M5", 12.42, 75.472], ["M5", 14.58, 75.472], ["M5", 16.74, 75.472], ["M5", 18.9, 75.472], ["M5", 21.06, 75.472], ["M5", 23.22, 75.472], ["M5", 25.38, 75.472], ["M5", 27.54, 75.472], ["M5", 29.7, 75.472], ["M5", 31.86, 75.472], ["M5", 34.02, 75.472], ["M5", 36.18, 75.472], ["M5", 38.34, 75.472], ["M5", 40.5, 75.472], ["M5", 42.66, 75.472], ["M5", 44.82, 75.472], ["M5", 46.98, 75.472], ["M5", 49.14, 75.472], ["M5", 51.3, 75.472], ["M5", 53.46, 75.472], ["M5", 55.62, 75.472], ["M5", 57.78, 75.472], ["M5", 59.94, 75.472], ["M5", 62.1, 75.472], ["M5", 64.26, 75.472], ["M5", 66.42, 75.472], ["M5", 68.58, 75.472], ["M5", 70.74, 75.472], ["M5", 72.9, 75.472], ["M5", 75.06, 75.472], ["M5", 77.22, 75.472], ["M5", 79.38, 75.472], ["M5", 81.54, 75.472], ["M5", 83.7, 75.472], ["M5", 85.86, 75.472], ["M5", 88.02, 75.472], ["M5", 90.18, 75.472], ["M5", 92.34, 75.472], ["M5", 94.5, 75.472], ["M5", 96.66, 75.472], ["M5", 98.82, 75.472], ["M5", 100.98, 75.472], ["M5", 103.14, 75.472], ["M5", 105.3, 75.472], ["M5", 107.46, 75.472], ["M5", 109.62, 75.472], ["M5", 111.78, 75.472], ["M5", 113.94, 75.472], ["M5", 116.1, 75.472], ["M5", 118.26, 75.472], ["M5", 120.42, 75.472], ["M5", 122.58, 75.472], ["M5", 124.74, 75.472], ["M5", 126.9, 75.472], ["M5", 129.06, 75.472], ["M5", 131.22, 75.472], ["M5", 133.38, 75.472], ["M5", 135.54, 75.472], ["M5", 137.7, 75.472], ["M5", 139.86, 75.472], ["M5", 142.02, 75.472], ["M5", 144.18, 75.472], ["M5", 146.34, 75.472],
  ["M5", 1.62, 84.112], ["M5", 3.78, 84.112], ["M5", 5.94, 84.112], ["M5", 8.1, 84.112], ["M5", 10.26, 84.112], ["M5", 12.42, 84.112], ["M5", 14.58, 84.112], ["M5", 16.74, 84.112], ["M5", 18.9, 84.112], ["M5", 21.06, 84.112], ["M5", 23.22, 84.112], ["M5", 25.38, 84.112], ["M5", 27.54, 84.112], ["M5", 29.7, 84.112], ["M5", 31.86, 84.112], ["M5", 34.02, 84.112], ["M5", 36.18, 84.112], ["M5", 38.34, 84.112], ["M5", 40.5, 84.112], ["M5", 42.66, 84.112], ["M5", 44.82, 84.112], ["M5", 46.98, 84.112], ["M5", 49.14, 84.112], ["M5", 51.3, 84.112], ["M5", 53.46, 84.112], ["M5", 55.62, 84.112], ["M5", 57.78, 84.112], ["M5", 59.94, 84.112], ["M5", 62.1, 84.112], ["M5", 64.26, 84.112], ["M5", 66.42, 84.112], ["M5", 68.58, 84.112], ["M5", 70.74, 84.112], ["M5", 72.9, 84.112], ["M5", 75.06, 84.112], ["M5", 77.22, 84.112], ["M5", 79.38, 84.112], ["M5", 81.54, 84.112], ["M5", 83.7, 84.112], ["M5", 85.86, 84.112], ["M5", 88.02, 84.112], ["M5", 90.18, 84.112], ["M5", 92.34, 84.112], ["M5", 94.5, 84.112], ["M5", 96.66, 84.112], ["M5", 98.82, 84.112], ["M5", 100.98, 84.112], ["M5", 103.14, 84.112], ["M5", 105.3, 84.112], ["M5", 107.46, 84.112], ["M5", 109.62, 84.112], ["M5", 111.78, 84.112], ["M5", 113.94, 84.112], ["M5", 116.1, 84.112], ["M5", 118.26, 84.112], ["M5", 120.42, 84.112], ["M5", 122.58, 84.112], ["M5", 124.74, 84.112], ["M5", 126.9, 84.112], ["M5", 129.06, 84.112], ["M5", 131.22, 84.112], ["M5", 133.38, 84.112], ["M5", 135.54, 84.112], ["M5", 137.7, 84.112], ["M5", 139.86, 84.112], ["M5", 142.02, 84.112], ["M5", 144.18, 84.112], ["M5", 146.34, 84.112],
  ["M5", 1.62, 92.752], ["M5", 3.78, 92.752], ["M5", 5.94, 92.752], ["M5", 8.1, 92.752], ["M5", 10.26, 92.752], ["M5", 12.42, 92.752], ["M5", 14.58, 92.752], ["M5", 16.74, 92.752], ["M5", 18.9, 92.752], ["M5", 21.06, 92.752], ["M5", 23.22, 92.752], ["M5", 25.38, 92.752], ["M5", 27.54, 92.752], ["M5", 29.7, 92.752], ["M5", 31.86, 92.752], ["M5", 34.02, 92.752], ["M5", 36.18, 92.752], ["M5", 38.34, 92.752], ["M5", 40.5, 92.752], ["M5", 42.66, 92.752], ["M5", 44.82, 92.752], ["M5", 46.98, 92.752], ["M5", 49.14, 92.752], ["M5", 51.3, 92.752], ["M5", 53.46, 92.752], ["M5", 55.62, 92.752], ["M5", 57.78, 92.752], ["M5", 59.94, 92.752], ["M5", 62.1, 92.752], ["M5", 64.26, 92.752], ["M5", 66.42, 92.752], ["M5", 68.58, 92.752], ["M5", 70.74, 92.752], ["M5", 72.9, 92.752], ["M5", 75.06, 92.752], ["M5", 77.22, 92.752], ["M5", 79.38, 92.752], ["M5", 81.54, 92.752], ["M5", 83.7, 92.752], ["M5", 85.86, 92.752], ["M5", 88.02, 92.752], ["M5", 90.18, 92.752], ["M5", 92.34, 92.752], ["M5", 94.5, 92.752], ["M5", 96.66, 92.752], ["M5", 98.82, 92.752], ["M5", 100.98, 92.752], ["M5", 103.14, 92.752], ["M5", 105.3, 92.752], ["M5", 107.46, 92.752], ["M5", 109.62, 92.752], ["M5", 111.78, 92.752], ["M5", 113.94, 92.752], ["M5", 116.1, 92.752], ["M5", 118.26, 92.752], ["M5", 120.42, 92.752], ["M5", 122.58, 92.752], ["M5", 124.74, 92.752], ["M5", 126.9, 92.752], ["M5", 129.06, 92.752], ["M5", 131.22, 92.752], ["M5", 133.38, 92.752], ["M5", 135.54, 92.752], ["M5", 137.7, 92.752], ["M5", 139.86, 92.752], ["M5", 142.02, 92.752], ["M5", 144.18, 92.752], ["M5", 146.34, 92.752],
]
# END OF GENERATED FEED POINTS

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

# FAULTS
# The project's own checks of the ECO tile, each on a damaged copy of its
# input. The scan check reads the routed database after the ECO, and the
# simulation checks read the patched copy of the sources.
[[fault]]
name = "scan_link_skipped"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 tile-scan-link"
command = "LANES=4 ECO=2 SIM_THREADS=1 tests/checks/scan_shift/run.sh tile"
says = "scan shift tile: FAIL"
needs = ["build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.odb"]

[[fault]]
name = "reserved_m6_track"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 tile-track"
command = "make --no-print-directory LANES=4 ECO=2 check-tracks"
says = "FAIL mve_tile leaves every third M6 track free"
needs = ["build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.def"]

# The ECO tile keeps the spare tile's floorplan, so that is where the
# die is grown.
[[fault]]
name = "floorplan_utilization"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 grow-die"
command = "make --no-print-directory LANES=4 ECO=2 check-utilization"
says = "FAIL tile utilization at the floorplan"
needs = ["build/mve_tile_l4_spare/results/asap7/mve_tile_l4_spare/base/2_floorplan.odb", "build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.def"]

# The lists of feed points are generated, and a hand edit must be found.
[[fault]]
name = "edited_feed_point"
build = '''sed -i 's/^  \["M5", 0.54, 2.128]/  ["M5", 0.54, 2.218]/' signoff/mve_tile_l4_eco2.toml'''
command = "make --no-print-directory LANES=4 ECO=2 check-feed-points"
says = "differs from the generated lists"
needs = ["build/mve_tile_l4_eco2/floorplan/floorplan.json"]

# The checks bound into the tile's modules run in the project's own run of
# the patched testbench, so a gate held open is planted in the patched RTL.
[[fault]]
patch = "tests/faults/eco2_lane_gate_open.patch"
command = "LANES=4 ECO=2 tests/checks/internal_checks/run.sh"
says = "internal checks: FAIL"
release = true

# The bank model's clock check fails the bench on a write port that runs on
# the inverted clock.
[[fault]]
patch = "tests/faults/eco2_bank_write_clock_inverted.patch"
fails = "bench"

# A chip takes the ECO tile in place of the spare base's, and the comparison
# of their views must see a pin that moved.
[[fault]]
name = "moved_tile_pin"
build = '''sed -i '/^  PIN op_index\[0\]$/,/^  END op_index\[0\]$/s/RECT 0.000 86.976 0.200 87.000/RECT 0.000 87.024 0.200 87.048/' build/mve_tile_l4_eco2/views/mve_tile.lef'''
command = "make --no-print-directory LANES=4 ECO=2 compare-views"
says = "FAIL Signal pin shapes and layers: pin op_index[0]"
needs = ["build/mve_tile_l4_spare/views/mve_tile.lef", "build/mve_tile_l4_eco2/views/mve_tile.lef"]

# The testbench's clear runs must see a write merged into a handshake in
# flight, and a clear that drops the events of its own cycle.
[[fault]]
patch = "tests/faults/eco2_merge_into_flight.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_add_lost_on_clear.patch"
fails = "bench"
