include = "signoff/mve_engine.limits.toml"
design = "designs/mve_engine.json"

# DRC alone checks 244 windows of the engine and takes about an hour.
patience = 3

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
# The feed points stand for the SoC's bumps, on the bump map of the floorplan
# settings. A bump's pad covers three M9 straps of its net, and each bump is
# given as nine points, three on each of those straps, at its centre line and
# one strap pitch of its net above and below.
[power]
workload = "test=workload"
# GENERATED FEED POINTS
# Written by flow/feed_points.py (make feed-points) down to the end marker.
sources.VDD = [
  ["M9", 18.4, 17.8], ["M9", 18.4, 25.0], ["M9", 18.4, 32.2], ["M9", 25.6, 17.8], ["M9", 25.6, 25.0], ["M9", 25.6, 32.2], ["M9", 32.8, 17.8], ["M9", 32.8, 25.0], ["M9", 32.8, 32.2],
  ["M9", 61.6, 17.8], ["M9", 61.6, 25.0], ["M9", 61.6, 32.2], ["M9", 68.8, 17.8], ["M9", 68.8, 25.0], ["M9", 68.8, 32.2], ["M9", 76.0, 17.8], ["M9", 76.0, 25.0], ["M9", 76.0, 32.2],
  ["M9", 104.8, 17.8], ["M9", 104.8, 25.0], ["M9", 104.8, 32.2], ["M9", 112.0, 17.8], ["M9", 112.0, 25.0], ["M9", 112.0, 32.2], ["M9", 119.2, 17.8], ["M9", 119.2, 25.0], ["M9", 119.2, 32.2],
  ["M9", 148.0, 17.8], ["M9", 148.0, 25.0], ["M9", 148.0, 32.2], ["M9", 155.2, 17.8], ["M9", 155.2, 25.0], ["M9", 155.2, 32.2], ["M9", 162.4, 17.8], ["M9", 162.4, 25.0], ["M9", 162.4, 32.2],
  ["M9", 191.2, 17.8], ["M9", 191.2, 25.0], ["M9", 191.2, 32.2], ["M9", 198.4, 17.8], ["M9", 198.4, 25.0], ["M9", 198.4, 32.2], ["M9", 205.6, 17.8], ["M9", 205.6, 25.0], ["M9", 205.6, 32.2],
  ["M9", 234.4, 17.8], ["M9", 234.4, 25.0], ["M9", 234.4, 32.2], ["M9", 241.6, 17.8], ["M9", 241.6, 25.0], ["M9", 241.6, 32.2], ["M9", 248.8, 17.8], ["M9", 248.8, 25.0], ["M9", 248.8, 32.2],
  ["M9", 277.6, 17.8], ["M9", 277.6, 25.0], ["M9", 277.6, 32.2], ["M9", 284.8, 17.8], ["M9", 284.8, 25.0], ["M9", 284.8, 32.2], ["M9", 292.0, 17.8], ["M9", 292.0, 25.0], ["M9", 292.0, 32.2],
  ["M9", 18.4, 67.8], ["M9", 18.4, 75.0], ["M9", 18.4, 82.2], ["M9", 25.6, 67.8], ["M9", 25.6, 75.0], ["M9", 25.6, 82.2], ["M9", 32.8, 67.8], ["M9", 32.8, 75.0], ["M9", 32.8, 82.2],
  ["M9", 61.6, 67.8], ["M9", 61.6, 75.0], ["M9", 61.6, 82.2], ["M9", 68.8, 67.8], ["M9", 68.8, 75.0], ["M9", 68.8, 82.2], ["M9", 76.0, 67.8], ["M9", 76.0, 75.0], ["M9", 76.0, 82.2],
  ["M9", 104.8, 67.8], ["M9", 104.8, 75.0], ["M9", 104.8, 82.2], ["M9", 112.0, 67.8], ["M9", 112.0, 75.0], ["M9", 112.0, 82.2], ["M9", 119.2, 67.8], ["M9", 119.2, 75.0], ["M9", 119.2, 82.2],
  ["M9", 148.0, 67.8], ["M9", 148.0, 75.0], ["M9", 148.0, 82.2], ["M9", 155.2, 67.8], ["M9", 155.2, 75.0], ["M9", 155.2, 82.2], ["M9", 162.4, 67.8], ["M9", 162.4, 75.0], ["M9", 162.4, 82.2],
  ["M9", 191.2, 67.8], ["M9", 191.2, 75.0], ["M9", 191.2, 82.2], ["M9", 198.4, 67.8], ["M9", 198.4, 75.0], ["M9", 198.4, 82.2], ["M9", 205.6, 67.8], ["M9", 205.6, 75.0], ["M9", 205.6, 82.2],
  ["M9", 234.4, 67.8], ["M9", 234.4, 75.0], ["M9", 234.4, 82.2], ["M9", 241.6, 67.8], ["M9", 241.6, 75.0], ["M9", 241.6, 82.2], ["M9", 248.8, 67.8], ["M9", 248.8, 75.0], ["M9", 248.8, 82.2],
  ["M9", 277.6, 67.8], ["M9", 277.6, 75.0], ["M9", 277.6, 82.2], ["M9", 284.8, 67.8], ["M9", 284.8, 75.0], ["M9", 284.8, 82.2], ["M9", 292.0, 67.8], ["M9", 292.0, 75.0], ["M9", 292.0, 82.2],
  ["M9", 18.4, 117.8], ["M9", 18.4, 125.0], ["M9", 18.4, 132.2], ["M9", 25.6, 117.8], ["M9", 25.6, 125.0], ["M9", 25.6, 132.2], ["M9", 32.8, 117.8], ["M9", 32.8, 125.0], ["M9", 32.8, 132.2],
  ["M9", 61.6, 117.8], ["M9", 61.6, 125.0], ["M9", 61.6, 132.2], ["M9", 68.8, 117.8], ["M9", 68.8, 125.0], ["M9", 68.8, 132.2], ["M9", 76.0, 117.8], ["M9", 76.0, 125.0], ["M9", 76.0, 132.2],
  ["M9", 104.8, 117.8], ["M9", 104.8, 125.0], ["M9", 104.8, 132.2], ["M9", 112.0, 117.8], ["M9", 112.0, 125.0], ["M9", 112.0, 132.2], ["M9", 119.2, 117.8], ["M9", 119.2, 125.0], ["M9", 119.2, 132.2],
  ["M9", 148.0, 117.8], ["M9", 148.0, 125.0], ["M9", 148.0, 132.2], ["M9", 155.2, 117.8], ["M9", 155.2, 125.0], ["M9", 155.2, 132.2], ["M9", 162.4, 117.8], ["M9", 162.4, 125.0], ["M9", 162.4, 132.2],
  ["M9", 191.2, 117.8], ["M9", 191.2, 125.0], ["M9", 191.2, 132.2], ["M9", 198.4, 117.8], ["M9", 198.4, 125.0], ["M9", 198.4, 132.2], ["M9", 205.6, 117.8], ["M9", 205.6, 125.0], ["M9", 205.6, 132.2],
  ["M9", 234.4, 117.8], ["M9", 234.4, 125.0], ["M9", 234.4, 132.2], ["M9", 241.6, 117.8], ["M9", 241.6, 125.0], ["M9", 241.6, 132.2], ["M9", 248.8, 117.8], ["M9", 248.8, 125.0], ["M9", 248.8, 132.2],
  ["M9", 277.6, 117.8], ["M9", 277.6, 125.0], ["M9", 277.6, 132.2], ["M9", 284.8, 117.8], ["M9", 284.8, 125.0], ["M9", 284.8, 132.2], ["M9", 292.0, 117.8], ["M9", 292.0, 125.0], ["M9", 292.0, 132.2],
  ["M9", 18.4, 167.8], ["M9", 18.4, 175.0], ["M9", 18.4, 182.2], ["M9", 25.6, 167.8], ["M9", 25.6, 175.0], ["M9", 25.6, 182.2], ["M9", 32.8, 167.8], ["M9", 32.8, 175.0], ["M9", 32.8, 182.2],
  ["M9", 61.6, 167.8], ["M9", 61.6, 175.0], ["M9", 61.6, 182.2], ["M9", 68.8, 167.8], ["M9", 68.8, 175.0], ["M9", 68.8, 182.2], ["M9", 76.0, 167.8], ["M9", 76.0, 175.0], ["M9", 76.0, 182.2],
  ["M9", 104.8, 167.8], ["M9", 104.8, 175.0], ["M9", 104.8, 182.2], ["M9", 112.0, 167.8], ["M9", 112.0, 175.0], ["M9", 112.0, 182.2], ["M9", 119.2, 167.8], ["M9", 119.2, 175.0], ["M9", 119.2, 182.2],
  ["M9", 148.0, 167.8], ["M9", 148.0, 175.0], ["M9", 148.0, 182.2], ["M9", 155.2, 167.8], ["M9", 155.2, 175.0], ["M9", 155.2, 182.2], ["M9", 162.4, 167.8], ["M9", 162.4, 175.0], ["M9", 162.4, 182.2],
  ["M9", 191.2, 167.8], ["M9", 191.2, 175.0], ["M9", 191.2, 182.2], ["M9", 198.4, 167.8], ["M9", 198.4, 175.0], ["M9", 198.4, 182.2], ["M9", 205.6, 167.8], ["M9", 205.6, 175.0], ["M9", 205.6, 182.2],
  ["M9", 234.4, 167.8], ["M9", 234.4, 175.0], ["M9", 234.4, 182.2], ["M9", 241.6, 167.8], ["M9", 241.6, 175.0], ["M9", 241.6, 182.2], ["M9", 248.8, 167.8], ["M9", 248.8, 175.0], ["M9", 248.8, 182.2],
  ["M9", 277.6, 167.8], ["M9", 277.6, 175.0], ["M9", 277.6, 182.2], ["M9", 284.8, 167.8], ["M9", 284.8, 175.0], ["M9", 284.8, 182.2], ["M9", 292.0, 167.8], ["M9", 292.0, 175.0], ["M9", 292.0, 182.2],
  ["M9", 18.4, 217.8], ["M9", 18.4, 225.0], ["M9", 18.4, 232.2], ["M9", 25.6, 217.8], ["M9", 25.6, 225.0], ["M9", 25.6, 232.2], ["M9", 32.8, 217.8], ["M9", 32.8, 225.0], ["M9", 32.8, 232.2],
  ["M9", 61.6, 217.8], ["M9", 61.6, 225.0], ["M9", 61.6, 232.2], ["M9", 68.8, 217.8], ["M9", 68.8, 225.0], ["M9", 68.8, 232.2], ["M9", 76.0, 217.8], ["M9", 76.0, 225.0], ["M9", 76.0, 232.2],
  ["M9", 104.8, 217.8], ["M9", 104.8, 225.0], ["M9", 104.8, 232.2], ["M9", 112.0, 217.8], ["M9", 112.0, 225.0], ["M9", 112.0, 232.2], ["M9", 119.2, 217.8], ["M9", 119.2, 225.0], ["M9", 119.2, 232.2],
  ["M9", 148.0, 217.8], ["M9", 148.0, 225.0], ["M9", 148.0, 232.2], ["M9", 155.2, 217.8], ["M9", 155.2, 225.0], ["M9", 155.2, 232.2], ["M9", 162.4, 217.8], ["M9", 162.4, 225.0], ["M9", 162.4, 232.2],
  ["M9", 191.2, 217.8], ["M9", 191.2, 225.0], ["M9", 191.2, 232.2], ["M9", 198.4, 217.8], ["M9", 198.4, 225.0], ["M9", 198.4, 232.2], ["M9", 205.6, 217.8], ["M9", 205.6, 225.0], ["M9", 205.6, 232.2],
  ["M9", 234.4, 217.8], ["M9", 234.4, 225.0], ["M9", 234.4, 232.2], ["M9", 241.6, 217.8], ["M9", 241.6, 225.0], ["M9", 241.6, 232.2], ["M9", 248.8, 217.8], ["M9", 248.8, 225.0], ["M9", 248.8, 232.2],
  ["M9", 277.6, 217.8], ["M9", 277.6, 225.0], ["M9", 277.6, 232.2], ["M9", 284.8, 217.8], ["M9", 284.8, 225.0], ["M9", 284.8, 232.2], ["M9", 292.0, 217.8], ["M9", 292.0, 225.0], ["M9", 292.0, 232.2],
  ["M9", 18.4, 267.8], ["M9", 18.4, 275.0], ["M9", 18.4, 282.2], ["M9", 25.6, 267.8], ["M9", 25.6, 275.0], ["M9", 25.6, 282.2], ["M9", 32.8, 267.8], ["M9", 32.8, 275.0], ["M9", 32.8, 282.2],
  ["M9", 61.6, 267.8], ["M9", 61.6, 275.0], ["M9", 61.6, 282.2], ["M9", 68.8, 267.8], ["M9", 68.8, 275.0], ["M9", 68.8, 282.2], ["M9", 76.0, 267.8], ["M9", 76.0, 275.0], ["M9", 76.0, 282.2],
  ["M9", 104.8, 267.8], ["M9", 104.8, 275.0], ["M9", 104.8, 282.2], ["M9", 112.0, 267.8], ["M9", 112.0, 275.0], ["M9", 112.0, 282.2], ["M9", 119.2, 267.8], ["M9", 119.2, 275.0], ["M9", 119.2, 282.2],
  ["M9", 148.0, 267.8], ["M9", 148.0, 275.0], ["M9", 148.0, 282.2], ["M9", 155.2, 267.8], ["M9", 155.2, 275.0], ["M9", 155.2, 282.2], ["M9", 162.4, 267.8], ["M9", 162.4, 275.0], ["M9", 162.4, 282.2],
  ["M9", 191.2, 267.8], ["M9", 191.2, 275.0], ["M9", 191.2, 282.2], ["M9", 198.4, 267.8], ["M9", 198.4, 275.0], ["M9", 198.4, 282.2], ["M9", 205.6, 267.8], ["M9", 205.6, 275.0], ["M9", 205.6, 282.2],
  ["M9", 234.4, 267.8], ["M9", 234.4, 275.0], ["M9", 234.4, 282.2], ["M9", 241.6, 267.8], ["M9", 241.6, 275.0], ["M9", 241.6, 282.2], ["M9", 248.8, 267.8], ["M9", 248.8, 275.0], ["M9", 248.8, 282.2],
  ["M9", 277.6, 267.8], ["M9", 277.6, 275.0], ["M9", 277.6, 282.2], ["M9", 284.8, 267.8], ["M9", 284.8, 275.0], ["M9", 284.8, 282.2], ["M9", 292.0, 267.8], ["M9", 292.0, 275.0], ["M9", 292.0, 282.2],
  ["M9", 18.4, 317.8], ["M9", 18.4, 325.0], ["M9", 18.4, 332.2], ["M9", 25.6, 317.8], ["M9", 25.6, 325.0], ["M9", 25.6, 332.2], ["M9", 32.8, 317.8], ["M9", 32.8, 325.0], ["M9", 32.8, 332.2],
  ["M9", 61.6, 317.8], ["M9", 61.6, 325.0], ["M9", 61.6, 332.2], ["M9", 68.8, 317.8], ["M9", 68.8, 325.0], ["M9", 68.8, 332.2], ["M9", 76.0, 317.8], ["M9", 76.0, 325.0], ["M9", 76.0, 332.2],
  ["M9", 104.8, 317.8], ["M9", 104.8, 325.0], ["M9", 104.8, 332.2], ["M9", 112.0, 317.8], ["M9", 112.0, 325.0], ["M9", 112.0, 332.2], ["M9", 119.2, 317.8], ["M9", 119.2, 325.0], ["M9", 119.2, 332.2],
  ["M9", 148.0, 317.8], ["M9", 148.0, 325.0], ["M9", 148.0, 332.2], ["M9", 155.2, 317.8], ["M9", 155.2, 325.0], ["M9", 155.2, 332.2], ["M9", 162.4, 317.8], ["M9", 162.4, 325.0], ["M9", 162.4, 332.2],
  ["M9", 191.2, 317.8], ["M9", 191.2, 325.0], ["M9", 191.2, 332.2], ["M9", 198.4, 317.8], ["M9", 198.4, 325.0], ["M9", 198.4, 332.2], ["M9", 205.6, 317.8], ["M9", 205.6, 325.0], ["M9", 205.6, 332.2],
  ["M9", 234.4, 317.8], ["M9", 234.4, 325.0], ["M9", 234.4, 332.2], ["M9", 241.6, 317.8], ["M9", 241.6, 325.0], ["M9", 241.6, 332.2], ["M9", 248.8, 317.8], ["M9", 248.8, 325.0], ["M9", 248.8, 332.2],
  ["M9", 277.6, 317.8], ["M9", 277.6, 325.0], ["M9", 277.6, 332.2], ["M9", 284.8, 317.8], ["M9", 284.8, 325.0], ["M9", 284.8, 332.2], ["M9", 292.0, 317.8], ["M9", 292.0, 325.0], ["M9", 292.0, 332.2],
]
sources.VSS = [
  ["M9", 29.2, 17.8], ["M9", 29.2, 25.0], ["M9", 29.2, 32.2], ["M9", 36.4, 17.8], ["M9", 36.4, 25.0], ["M9", 36.4, 32.2], ["M9", 43.6, 17.8], ["M9", 43.6, 25.0], ["M9", 43.6, 32.2],
  ["M9", 72.4, 17.8], ["M9", 72.4, 25.0], ["M9", 72.4, 32.2], ["M9", 79.6, 17.8], ["M9", 79.6, 25.0], ["M9", 79.6, 32.2], ["M9", 86.8, 17.8], ["M9", 86.8, 25.0], ["M9", 86.8, 32.2],
  ["M9", 115.6, 17.8], ["M9", 115.6, 25.0], ["M9", 115.6, 32.2], ["M9", 122.8, 17.8], ["M9", 122.8, 25.0], ["M9", 122.8, 32.2], ["M9", 130.0, 17.8], ["M9", 130.0, 25.0], ["M9", 130.0, 32.2],
  ["M9", 158.8, 17.8], ["M9", 158.8, 25.0], ["M9", 158.8, 32.2], ["M9", 166.0, 17.8], ["M9", 166.0, 25.0], ["M9", 166.0, 32.2], ["M9", 173.2, 17.8], ["M9", 173.2, 25.0], ["M9", 173.2, 32.2],
  ["M9", 202.0, 17.8], ["M9", 202.0, 25.0], ["M9", 202.0, 32.2], ["M9", 209.2, 17.8], ["M9", 209.2, 25.0], ["M9", 209.2, 32.2], ["M9", 216.4, 17.8], ["M9", 216.4, 25.0], ["M9", 216.4, 32.2],
  ["M9", 245.2, 17.8], ["M9", 245.2, 25.0], ["M9", 245.2, 32.2], ["M9", 252.4, 17.8], ["M9", 252.4, 25.0], ["M9", 252.4, 32.2], ["M9", 259.6, 17.8], ["M9", 259.6, 25.0], ["M9", 259.6, 32.2],
  ["M9", 288.4, 17.8], ["M9", 288.4, 25.0], ["M9", 288.4, 32.2], ["M9", 295.6, 17.8], ["M9", 295.6, 25.0], ["M9", 295.6, 32.2], ["M9", 302.8, 17.8], ["M9", 302.8, 25.0], ["M9", 302.8, 32.2],
  ["M9", 29.2, 67.8], ["M9", 29.2, 75.0], ["M9", 29.2, 82.2], ["M9", 36.4, 67.8], ["M9", 36.4, 75.0], ["M9", 36.4, 82.2], ["M9", 43.6, 67.8], ["M9", 43.6, 75.0], ["M9", 43.6, 82.2],
  ["M9", 72.4, 67.8], ["M9", 72.4, 75.0], ["M9", 72.4, 82.2], ["M9", 79.6, 67.8], ["M9", 79.6, 75.0], ["M9", 79.6, 82.2], ["M9", 86.8, 67.8], ["M9", 86.8, 75.0], ["M9", 86.8, 82.2],
  ["M9", 115.6, 67.8], ["M9", 115.6, 75.0], ["M9", 115.6, 82.2], ["M9", 122.8, 67.8], ["M9", 122.8, 75.0], ["M9", 122.8, 82.2], ["M9", 130.0, 67.8], ["M9", 130.0, 75.0], ["M9", 130.0, 82.2],
  ["M9", 158.8, 67.8], ["M9", 158.8, 75.0], ["M9", 158.8, 82.2], ["M9", 166.0, 67.8], ["M9", 166.0, 75.0], ["M9", 166.0, 82.2], ["M9", 173.2, 67.8], ["M9", 173.2, 75.0], ["M9", 173.2, 82.2],
  ["M9", 202.0, 67.8], ["M9", 202.0, 75.0], ["M9", 202.0, 82.2], ["M9", 209.2, 67.8], ["M9", 209.2, 75.0], ["M9", 209.2, 82.2], ["M9", 216.4, 67.8], ["M9", 216.4, 75.0], ["M9", 216.4, 82.2],
  ["M9", 245.2, 67.8], ["M9", 245.2, 75.0], ["M9", 245.2, 82.2], ["M9", 252.4, 67.8], ["M9", 252.4, 75.0], ["M9", 252.4, 82.2], ["M9", 259.6, 67.8], ["M9", 259.6, 75.0], ["M9", 259.6, 82.2],
  ["M9", 288.4, 67.8], ["M9", 288.4, 75.0], ["M9", 288.4, 82.2], ["M9", 295.6, 67.8], ["M9", 295.6, 75.0], ["M9", 295.6, 82.2], ["M9", 302.8, 67.8], ["M9", 302.8, 75.0], ["M9", 302.8, 82.2],
  ["M9", 29.2, 117.8], ["M9", 29.2, 125.0], ["M9", 29.2, 132.2], ["M9", 36.4, 117.8], ["M9", 36.4, 125.0], ["M9", 36.4, 132.2], ["M9", 43.6, 117.8], ["M9", 43.6, 125.0], ["M9", 43.6, 132.2],
  ["M9", 72.4, 117.8], ["M9", 72.4, 125.0], ["M9", 72.4, 132.2], ["M9", 79.6, 117.8], ["M9", 79.6, 125.0], ["M9", 79.6, 132.2], ["M9", 86.8, 117.8], ["M9", 86.8, 125.0], ["M9", 86.8, 132.2],
  ["M9", 115.6, 117.8], ["M9", 115.6, 125.0], ["M9", 115.6, 132.2], ["M9", 122.8, 117.8], ["M9", 122.8, 125.0], ["M9", 122.8, 132.2], ["M9", 130.0, 117.8], ["M9", 130.0, 125.0], ["M9", 130.0, 132.2],
  ["M9", 158.8, 117.8], ["M9", 158.8, 125.0], ["M9", 158.8, 132.2], ["M9", 166.0, 117.8], ["M9", 166.0, 125.0], ["M9", 166.0, 132.2], ["M9", 173.2, 117.8], ["M9", 173.2, 125.0], ["M9", 173.2, 132.2],
  ["M9", 202.0, 117.8], ["M9", 202.0, 125.0], ["M9", 202.0, 132.2], ["M9", 209.2, 117.8], ["M9", 209.2, 125.0], ["M9", 209.2, 132.2], ["M9", 216.4, 117.8], ["M9", 216.4, 125.0], ["M9", 216.4, 132.2],
  ["M9", 245.2, 117.8], ["M9", 245.2, 125.0], ["M9", 245.2, 132.2], ["M9", 252.4, 117.8], ["M9", 252.4, 125.0], ["M9", 252.4, 132.2], ["M9", 259.6, 117.8], ["M9", 259.6, 125.0], ["M9", 259.6, 132.2],
  ["M9", 288.4, 117.8], ["M9", 288.4, 125.0], ["M9", 288.4, 132.2], ["M9", 295.6, 117.8], ["M9", 295.6, 125.0], ["M9", 295.6, 132.2], ["M9", 302.8, 117.8], ["M9", 302.8, 125.0], ["M9", 302.8, 132.2],
  ["M9", 29.2, 167.8], ["M9", 29.2, 175.0], ["M9", 29.2, 182.2], ["M9", 36.4, 167.8], ["M9", 36.4, 175.0], ["M9", 36.4, 182.2], ["M9", 43.6, 167.8], ["M9", 43.6, 175.0], ["M9", 43.6, 182.2],
  ["M9", 72.4, 167.8], ["M9", 72.4, 175.0], ["M9", 72.4, 182.2], ["M9", 79.6, 167.8], ["M9", 79.6, 175.0], ["M9", 79.6, 182.2], ["M9", 86.8, 167.8], ["M9", 86.8, 175.0], ["M9", 86.8, 182.2],
  ["M9", 115.6, 167.8], ["M9", 115.6, 175.0], ["M9", 115.6, 182.2], ["M9", 122.8, 167.8], ["M9", 122.8, 175.0], ["M9", 122.8, 182.2], ["M9", 130.0, 167.8], ["M9", 130.0, 175.0], ["M9", 130.0, 182.2],
  ["M9", 158.8, 167.8], ["M9", 158.8, 175.0], ["M9", 158.8, 182.2], ["M9", 166.0, 167.8], ["M9", 166.0, 175.0], ["M9", 166.0, 182.2], ["M9", 173.2, 167.8], ["M9", 173.2, 175.0], ["M9", 173.2, 182.2],
  ["M9", 202.0, 167.8], ["M9", 202.0, 175.0], ["M9", 202.0, 182.2], ["M9", 209.2, 167.8], ["M9", 209.2, 175.0], ["M9", 209.2, 182.2], ["M9", 216.4, 167.8], ["M9", 216.4, 175.0], ["M9", 216.4, 182.2],
  ["M9", 245.2, 167.8], ["M9", 245.2, 175.0], ["M9", 245.2, 182.2], ["M9", 252.4, 167.8], ["M9", 252.4, 175.0], ["M9", 252.4, 182.2], ["M9", 259.6, 167.8], ["M9", 259.6, 175.0], ["M9", 259.6, 182.2],
  ["M9", 288.4, 167.8], ["M9", 288.4, 175.0], ["M9", 288.4, 182.2], ["M9", 295.6, 167.8], ["M9", 295.6, 175.0], ["M9", 295.6, 182.2], ["M9", 302.8, 167.8], ["M9", 302.8, 175.0], ["M9", 302.8, 182.2],
  ["M9", 29.2, 217.8], ["M9", 29.2, 225.0], ["M9", 29.2, 232.2], ["M9", 36.4, 217.8], ["M9", 36.4, 225.0], ["M9", 36.4, 232.2], ["M9", 43.6, 217.8], ["M9", 43.6, 225.0], ["M9", 43.6, 232.2],
  ["M9", 72.4, 217.8], ["M9", 72.4, 225.0], ["M9", 72.4, 232.2], ["M9", 79.6, 217.8], ["M9", 79.6, 225.0], ["M9", 79.6, 232.2], ["M9", 86.8, 217.8], ["M9", 86.8, 225.0], ["M9", 86.8, 232.2],
  ["M9", 115.6, 217.8], ["M9", 115.6, 225.0], ["M9", 115.6, 232.2], ["M9", 122.8, 217.8], ["M9", 122.8, 225.0], ["M9", 122.8, 232.2], ["M9", 130.0, 217.8], ["M9", 130.0, 225.0], ["M9", 130.0, 232.2],
  ["M9", 158.8, 217.8], ["M9", 158.8, 225.0], ["M9", 158.8, 232.2], ["M9", 166.0, 217.8], ["M9", 166.0, 225.0], ["M9", 166.0, 232.2], ["M9", 173.2, 217.8], ["M9", 173.2, 225.0], ["M9", 173.2, 232.2],
  ["M9", 202.0, 217.8], ["M9", 202.0, 225.0], ["M9", 202.0, 232.2], ["M9", 209.2, 217.8], ["M9", 209.2, 225.0], ["M9", 209.2, 232.2], ["M9", 216.4, 217.8], ["M9", 216.4, 225.0], ["M9", 216.4, 232.2],
  ["M9", 245.2, 217.8], ["M9", 245.2, 225.0], ["M9", 245.2, 232.2], ["M9", 252.4, 217.8], ["M9", 252.4, 225.0], ["M9", 252.4, 232.2], ["M9", 259.6, 217.8], ["M9", 259.6, 225.0], ["M9", 259.6, 232.2],
  ["M9", 288.4, 217.8], ["M9", 288.4, 225.0], ["M9", 288.4, 232.2], ["M9", 295.6, 217.8], ["M9", 295.6, 225.0], ["M9", 295.6, 232.2], ["M9", 302.8, 217.8], ["M9", 302.8, 225.0], ["M9", 302.8, 232.2],
  ["M9", 29.2, 267.8], ["M9", 29.2, 275.0], ["M9", 29.2, 282.2], ["M9", 36.4, 267.8], ["M9", 36.4, 275.0], ["M9", 36.4, 282.2], ["M9", 43.6, 267.8], ["M9", 43.6, 275.0], ["M9", 43.6, 282.2],
  ["M9", 72.4, 267.8], ["M9", 72.4, 275.0], ["M9", 72.4, 282.2], ["M9", 79.6, 267.8], ["M9", 79.6, 275.0], ["M9", 79.6, 282.2], ["M9", 86.8, 267.8], ["M9", 86.8, 275.0], ["M9", 86.8, 282.2],
  ["M9", 115.6, 267.8], ["M9", 115.6, 275.0], ["M9", 115.6, 282.2], ["M9", 122.8, 267.8], ["M9", 122.8, 275.0], ["M9", 122.8, 282.2], ["M9", 130.0, 267.8], ["M9", 130.0, 275.0], ["M9", 130.0, 282.2],
  ["M9", 158.8, 267.8], ["M9", 158.8, 275.0], ["M9", 158.8, 282.2], ["M9", 166.0, 267.8], ["M9", 166.0, 275.0], ["M9", 166.0, 282.2], ["M9", 173.2, 267.8], ["M9", 173.2, 275.0], ["M9", 173.2, 282.2],
  ["M9", 202.0, 267.8], ["M9", 202.0, 275.0], ["M9", 202.0, 282.2], ["M9", 209.2, 267.8], ["M9", 209.2, 275.0], ["M9", 209.2, 282.2], ["M9", 216.4, 267.8], ["M9", 216.4, 275.0], ["M9", 216.4, 282.2],
  ["M9", 245.2, 267.8], ["M9", 245.2, 275.0], ["M9", 245.2, 282.2], ["M9", 252.4, 267.8], ["M9", 252.4, 275.0], ["M9", 252.4, 282.2], ["M9", 259.6, 267.8], ["M9", 259.6, 275.0], ["M9", 259.6, 282.2],
  ["M9", 288.4, 267.8], ["M9", 288.4, 275.0], ["M9", 288.4, 282.2], ["M9", 295.6, 267.8], ["M9", 295.6, 275.0], ["M9", 295.6, 282.2], ["M9", 302.8, 267.8], ["M9", 302.8, 275.0], ["M9", 302.8, 282.2],
  ["M9", 29.2, 317.8], ["M9", 29.2, 325.0], ["M9", 29.2, 332.2], ["M9", 36.4, 317.8], ["M9", 36.4, 325.0], ["M9", 36.4, 332.2], ["M9", 43.6, 317.8], ["M9", 43.6, 325.0], ["M9", 43.6, 332.2],
  ["M9", 72.4, 317.8], ["M9", 72.4, 325.0], ["M9", 72.4, 332.2], ["M9", 79.6, 317.8], ["M9", 79.6, 325.0], ["M9", 79.6, 332.2], ["M9", 86.8, 317.8], ["M9", 86.8, 325.0], ["M9", 86.8, 332.2],
  ["M9", 115.6, 317.8], ["M9", 115.6, 325.0], ["M9", 115.6, 332.2], ["M9", 122.8, 317.8], ["M9", 122.8, 325.0], ["M9", 122.8, 332.2], ["M9", 130.0, 317.8], ["M9", 130.0, 325.0], ["M9", 130.0, 332.2],
  ["M9", 158.8, 317.8], ["M9", 158.8, 325.0], ["M9", 158.8, 332.2], ["M9", 166.0, 317.8], ["M9", 166.0, 325.0], ["M9", 166.0, 332.2], ["M9", 173.2, 317.8], ["M9", 173.2, 325.0], ["M9", 173.2, 332.2],
  ["M9", 202.0, 317.8], ["M9", 202.0, 325.0], ["M9", 202.0, 332.2], ["M9", 209.2, 317.8], ["M9", 209.2, 325.0], ["M9", 209.2, 332.2], ["M9", 216.4, 317.8], ["M9", 216.4, 325.0], ["M9", 216.4, 332.2],
  ["M9", 245.2, 317.8], ["M9", 245.2, 325.0], ["M9", 245.2, 332.2], ["M9", 252.4, 317.8], ["M9", 252.4, 325.0], ["M9", 252.4, 332.2], ["M9", 259.6, 317.8], ["M9", 259.6, 325.0], ["M9", 259.6, 332.2],
  ["M9", 288.4, 317.8], ["M9", 288.4, 325.0], ["M9", 288.4, 332.2], ["M9", 295.6, 317.8], ["M9", 295.6, 325.0], ["M9", 295.6, 332.2], ["M9", 302.8, 317.8], ["M9", 302.8, 325.0], ["M9", 302.8, 332.2],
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
# The project's own checks of the engine, each on a faulty copy of the RTL,
# of a layout or of the bus plan.
[[fault]]
patch = "tests/faults/operand_row_index.patch"
command = "SIM_THREADS=1 tests/checks/operand_latency/run.sh"
says = "operand latency: FAIL"

[[fault]]
patch = "tests/faults/no_result_bypass.patch"
command = "SIM_THREADS=1 tests/checks/accumulate_loop/run.sh"
says = "accumulate loop: FAIL"

[[fault]]
patch = "tests/faults/credit_count_reset.patch"
command = "SIM_THREADS=1 tests/checks/four_state_reset/run.sh"
says = "four-state reset: FAIL"

[[fault]]
name = "tile_spef_cut"
build = "make --no-print-directory -f tests/faults/faults.mk cut-spef"
command = "make --no-print-directory flat-timing"
says = "flat_timing: the SPEF leaves more than"
needs = ["build/mve_tile/results/asap7/mve_tile/eco/6_final.v", "build/mve_tile/results/asap7/mve_tile/eco/6_final.spef",
         "build/mve_engine/results/asap7/mve_engine/eco/6_final.v", "build/mve_engine/results/asap7/mve_engine/eco/6_final.spef",
         "build/mve_engine/results/asap7/mve_engine/eco/6_final.def"]

[[fault]]
name = "tile_feedthrough"
build = "make --no-print-directory -f tests/faults/faults.mk feedthrough"
command = "make --no-print-directory flat-timing"
says = "tiles pass a signal from an input to an output"
needs = ["build/mve_tile/results/asap7/mve_tile/eco/6_final.v", "build/mve_tile/results/asap7/mve_tile/eco/6_final.spef",
         "build/mve_engine/results/asap7/mve_engine/eco/6_final.v", "build/mve_engine/results/asap7/mve_engine/eco/6_final.spef",
         "build/mve_engine/results/asap7/mve_engine/eco/6_final.def"]

[[fault]]
name = "bus_plan_figure"
build = "make --no-print-directory -f tests/faults/faults.mk bus-plan"
command = "make --no-print-directory bus-plan-check"
says = "FAIL Segments in func mode (ns): row"
needs = ["build/flat_timing/inputs/mve_engine.def", "build/flat_timing/inputs/mve_engine.spef", "build/flat_timing/inputs/mve_engine.v",
         "build/flat_timing/inputs/mve_tile.spef", "build/flat_timing/inputs/mve_tile.v"]

[[fault]]
name = "channel_cell"
build = "make --no-print-directory -f tests/faults/faults.mk channel-cell"
command = "make --no-print-directory check-channels"
says = "FAIL channels hold nothing but buffers"
needs = ["build/mve_engine/results/asap7/mve_engine/eco/6_final.def"]

[[fault]]
name = "m7_over_tile"
build = "make --no-print-directory -f tests/faults/faults.mk wire-m7"
command = "make --no-print-directory check-layers"
says = "FAIL no signal wire of the engine on M7 over a tile"
needs = ["build/mve_engine/results/asap7/mve_engine/eco/6_final.def"]

[[fault]]
name = "station_band"
build = "make --no-print-directory -f tests/faults/faults.mk station-band"
command = "make --no-print-directory -o build/mve_engine/results/asap7/mve_engine/base/3_place.def engine-check"
says = "FAIL station registers in their bands"
needs = ["build/mve_engine/results/asap7/mve_engine/base/3_place.def"]

[[fault]]
name = "scan_link_skipped"
build = "make --no-print-directory -f tests/faults/faults.mk engine-scan-link"
command = "SIM_THREADS=1 tests/checks/scan_shift/run.sh engine"
says = "scan shift engine: FAIL"
needs = ["build/mve_engine/results/asap7/mve_engine/base/3_place.odb", "build/mve_tile/results/asap7/mve_tile/base/3_place.odb"]

# The SLVT check reads both levels, so its fault is planted where both exist.
[[fault]]
name = "slvt_share"
build = "make --no-print-directory -f tests/faults/faults.mk slvt"
command = "make --no-print-directory check-slvt"
says = "FAIL mve_tile SLVT at most 25% of cells"
needs = ["build/mve_tile/results/asap7/mve_tile/eco/6_final.def", "build/mve_engine/results/asap7/mve_engine/eco/6_final.def"]
