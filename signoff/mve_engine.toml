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
# The SoC's bumps sit one rail every 43.2 um across (every second M9 group of
# its net) and every 50 um up, in rows from y = 25 um to the top of the
# 371.52 um outline. VDD groups are centred at 4.0 + 21.6 k um and VSS groups
# 10.8 um east of them, each of three straps 3 um apart. A bump's 16 um pad
# lands on all three straps of its group, so each bump is given as feed
# points on those straps at its centre line and 7.2 um above and below.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 22.6, 17.8], ["M9", 22.6, 25.0], ["M9", 22.6, 32.2], ["M9", 25.6, 17.8], ["M9", 25.6, 25.0], ["M9", 25.6, 32.2], ["M9", 28.6, 17.8], ["M9", 28.6, 25.0], ["M9", 28.6, 32.2],
  ["M9", 65.8, 17.8], ["M9", 65.8, 25.0], ["M9", 65.8, 32.2], ["M9", 68.8, 17.8], ["M9", 68.8, 25.0], ["M9", 68.8, 32.2], ["M9", 71.8, 17.8], ["M9", 71.8, 25.0], ["M9", 71.8, 32.2],
  ["M9", 109.0, 17.8], ["M9", 109.0, 25.0], ["M9", 109.0, 32.2], ["M9", 112.0, 17.8], ["M9", 112.0, 25.0], ["M9", 112.0, 32.2], ["M9", 115.0, 17.8], ["M9", 115.0, 25.0], ["M9", 115.0, 32.2],
  ["M9", 152.2, 17.8], ["M9", 152.2, 25.0], ["M9", 152.2, 32.2], ["M9", 155.2, 17.8], ["M9", 155.2, 25.0], ["M9", 155.2, 32.2], ["M9", 158.2, 17.8], ["M9", 158.2, 25.0], ["M9", 158.2, 32.2],
  ["M9", 195.4, 17.8], ["M9", 195.4, 25.0], ["M9", 195.4, 32.2], ["M9", 198.4, 17.8], ["M9", 198.4, 25.0], ["M9", 198.4, 32.2], ["M9", 201.4, 17.8], ["M9", 201.4, 25.0], ["M9", 201.4, 32.2],
  ["M9", 238.6, 17.8], ["M9", 238.6, 25.0], ["M9", 238.6, 32.2], ["M9", 241.6, 17.8], ["M9", 241.6, 25.0], ["M9", 241.6, 32.2], ["M9", 244.6, 17.8], ["M9", 244.6, 25.0], ["M9", 244.6, 32.2],
  ["M9", 281.8, 17.8], ["M9", 281.8, 25.0], ["M9", 281.8, 32.2], ["M9", 284.8, 17.8], ["M9", 284.8, 25.0], ["M9", 284.8, 32.2], ["M9", 287.8, 17.8], ["M9", 287.8, 25.0], ["M9", 287.8, 32.2],
  ["M9", 22.6, 67.8], ["M9", 22.6, 75.0], ["M9", 22.6, 82.2], ["M9", 25.6, 67.8], ["M9", 25.6, 75.0], ["M9", 25.6, 82.2], ["M9", 28.6, 67.8], ["M9", 28.6, 75.0], ["M9", 28.6, 82.2],
  ["M9", 65.8, 67.8], ["M9", 65.8, 75.0], ["M9", 65.8, 82.2], ["M9", 68.8, 67.8], ["M9", 68.8, 75.0], ["M9", 68.8, 82.2], ["M9", 71.8, 67.8], ["M9", 71.8, 75.0], ["M9", 71.8, 82.2],
  ["M9", 109.0, 67.8], ["M9", 109.0, 75.0], ["M9", 109.0, 82.2], ["M9", 112.0, 67.8], ["M9", 112.0, 75.0], ["M9", 112.0, 82.2], ["M9", 115.0, 67.8], ["M9", 115.0, 75.0], ["M9", 115.0, 82.2],
  ["M9", 152.2, 67.8], ["M9", 152.2, 75.0], ["M9", 152.2, 82.2], ["M9", 155.2, 67.8], ["M9", 155.2, 75.0], ["M9", 155.2, 82.2], ["M9", 158.2, 67.8], ["M9", 158.2, 75.0], ["M9", 158.2, 82.2],
  ["M9", 195.4, 67.8], ["M9", 195.4, 75.0], ["M9", 195.4, 82.2], ["M9", 198.4, 67.8], ["M9", 198.4, 75.0], ["M9", 198.4, 82.2], ["M9", 201.4, 67.8], ["M9", 201.4, 75.0], ["M9", 201.4, 82.2],
  ["M9", 238.6, 67.8], ["M9", 238.6, 75.0], ["M9", 238.6, 82.2], ["M9", 241.6, 67.8], ["M9", 241.6, 75.0], ["M9", 241.6, 82.2], ["M9", 244.6, 67.8], ["M9", 244.6, 75.0], ["M9", 244.6, 82.2],
  ["M9", 281.8, 67.8], ["M9", 281.8, 75.0], ["M9", 281.8, 82.2], ["M9", 284.8, 67.8], ["M9", 284.8, 75.0], ["M9", 284.8, 82.2], ["M9", 287.8, 67.8], ["M9", 287.8, 75.0], ["M9", 287.8, 82.2],
  ["M9", 22.6, 117.8], ["M9", 22.6, 125.0], ["M9", 22.6, 132.2], ["M9", 25.6, 117.8], ["M9", 25.6, 125.0], ["M9", 25.6, 132.2], ["M9", 28.6, 117.8], ["M9", 28.6, 125.0], ["M9", 28.6, 132.2],
  ["M9", 65.8, 117.8], ["M9", 65.8, 125.0], ["M9", 65.8, 132.2], ["M9", 68.8, 117.8], ["M9", 68.8, 125.0], ["M9", 68.8, 132.2], ["M9", 71.8, 117.8], ["M9", 71.8, 125.0], ["M9", 71.8, 132.2],
  ["M9", 109.0, 117.8], ["M9", 109.0, 125.0], ["M9", 109.0, 132.2], ["M9", 112.0, 117.8], ["M9", 112.0, 125.0], ["M9", 112.0, 132.2], ["M9", 115.0, 117.8], ["M9", 115.0, 125.0], ["M9", 115.0, 132.2],
  ["M9", 152.2, 117.8], ["M9", 152.2, 125.0], ["M9", 152.2, 132.2], ["M9", 155.2, 117.8], ["M9", 155.2, 125.0], ["M9", 155.2, 132.2], ["M9", 158.2, 117.8], ["M9", 158.2, 125.0], ["M9", 158.2, 132.2],
  ["M9", 195.4, 117.8], ["M9", 195.4, 125.0], ["M9", 195.4, 132.2], ["M9", 198.4, 117.8], ["M9", 198.4, 125.0], ["M9", 198.4, 132.2], ["M9", 201.4, 117.8], ["M9", 201.4, 125.0], ["M9", 201.4, 132.2],
  ["M9", 238.6, 117.8], ["M9", 238.6, 125.0], ["M9", 238.6, 132.2], ["M9", 241.6, 117.8], ["M9", 241.6, 125.0], ["M9", 241.6, 132.2], ["M9", 244.6, 117.8], ["M9", 244.6, 125.0], ["M9", 244.6, 132.2],
  ["M9", 281.8, 117.8], ["M9", 281.8, 125.0], ["M9", 281.8, 132.2], ["M9", 284.8, 117.8], ["M9", 284.8, 125.0], ["M9", 284.8, 132.2], ["M9", 287.8, 117.8], ["M9", 287.8, 125.0], ["M9", 287.8, 132.2],
  ["M9", 22.6, 167.8], ["M9", 22.6, 175.0], ["M9", 22.6, 182.2], ["M9", 25.6, 167.8], ["M9", 25.6, 175.0], ["M9", 25.6, 182.2], ["M9", 28.6, 167.8], ["M9", 28.6, 175.0], ["M9", 28.6, 182.2],
  ["M9", 65.8, 167.8], ["M9", 65.8, 175.0], ["M9", 65.8, 182.2], ["M9", 68.8, 167.8], ["M9", 68.8, 175.0], ["M9", 68.8, 182.2], ["M9", 71.8, 167.8], ["M9", 71.8, 175.0], ["M9", 71.8, 182.2],
  ["M9", 109.0, 167.8], ["M9", 109.0, 175.0], ["M9", 109.0, 182.2], ["M9", 112.0, 167.8], ["M9", 112.0, 175.0], ["M9", 112.0, 182.2], ["M9", 115.0, 167.8], ["M9", 115.0, 175.0], ["M9", 115.0, 182.2],
  ["M9", 152.2, 167.8], ["M9", 152.2, 175.0], ["M9", 152.2, 182.2], ["M9", 155.2, 167.8], ["M9", 155.2, 175.0], ["M9", 155.2, 182.2], ["M9", 158.2, 167.8], ["M9", 158.2, 175.0], ["M9", 158.2, 182.2],
  ["M9", 195.4, 167.8], ["M9", 195.4, 175.0], ["M9", 195.4, 182.2], ["M9", 198.4, 167.8], ["M9", 198.4, 175.0], ["M9", 198.4, 182.2], ["M9", 201.4, 167.8], ["M9", 201.4, 175.0], ["M9", 201.4, 182.2],
  ["M9", 238.6, 167.8], ["M9", 238.6, 175.0], ["M9", 238.6, 182.2], ["M9", 241.6, 167.8], ["M9", 241.6, 175.0], ["M9", 241.6, 182.2], ["M9", 244.6, 167.8], ["M9", 244.6, 175.0], ["M9", 244.6, 182.2],
  ["M9", 281.8, 167.8], ["M9", 281.8, 175.0], ["M9", 281.8, 182.2], ["M9", 284.8, 167.8], ["M9", 284.8, 175.0], ["M9", 284.8, 182.2], ["M9", 287.8, 167.8], ["M9", 287.8, 175.0], ["M9", 287.8, 182.2],
  ["M9", 22.6, 217.8], ["M9", 22.6, 225.0], ["M9", 22.6, 232.2], ["M9", 25.6, 217.8], ["M9", 25.6, 225.0], ["M9", 25.6, 232.2], ["M9", 28.6, 217.8], ["M9", 28.6, 225.0], ["M9", 28.6, 232.2],
  ["M9", 65.8, 217.8], ["M9", 65.8, 225.0], ["M9", 65.8, 232.2], ["M9", 68.8, 217.8], ["M9", 68.8, 225.0], ["M9", 68.8, 232.2], ["M9", 71.8, 217.8], ["M9", 71.8, 225.0], ["M9", 71.8, 232.2],
  ["M9", 109.0, 217.8], ["M9", 109.0, 225.0], ["M9", 109.0, 232.2], ["M9", 112.0, 217.8], ["M9", 112.0, 225.0], ["M9", 112.0, 232.2], ["M9", 115.0, 217.8], ["M9", 115.0, 225.0], ["M9", 115.0, 232.2],
  ["M9", 152.2, 217.8], ["M9", 152.2, 225.0], ["M9", 152.2, 232.2], ["M9", 155.2, 217.8], ["M9", 155.2, 225.0], ["M9", 155.2, 232.2], ["M9", 158.2, 217.8], ["M9", 158.2, 225.0], ["M9", 158.2, 232.2],
  ["M9", 195.4, 217.8], ["M9", 195.4, 225.0], ["M9", 195.4, 232.2], ["M9", 198.4, 217.8], ["M9", 198.4, 225.0], ["M9", 198.4, 232.2], ["M9", 201.4, 217.8], ["M9", 201.4, 225.0], ["M9", 201.4, 232.2],
  ["M9", 238.6, 217.8], ["M9", 238.6, 225.0], ["M9", 238.6, 232.2], ["M9", 241.6, 217.8], ["M9", 241.6, 225.0], ["M9", 241.6, 232.2], ["M9", 244.6, 217.8], ["M9", 244.6, 225.0], ["M9", 244.6, 232.2],
  ["M9", 281.8, 217.8], ["M9", 281.8, 225.0], ["M9", 281.8, 232.2], ["M9", 284.8, 217.8], ["M9", 284.8, 225.0], ["M9", 284.8, 232.2], ["M9", 287.8, 217.8], ["M9", 287.8, 225.0], ["M9", 287.8, 232.2],
  ["M9", 22.6, 267.8], ["M9", 22.6, 275.0], ["M9", 22.6, 282.2], ["M9", 25.6, 267.8], ["M9", 25.6, 275.0], ["M9", 25.6, 282.2], ["M9", 28.6, 267.8], ["M9", 28.6, 275.0], ["M9", 28.6, 282.2],
  ["M9", 65.8, 267.8], ["M9", 65.8, 275.0], ["M9", 65.8, 282.2], ["M9", 68.8, 267.8], ["M9", 68.8, 275.0], ["M9", 68.8, 282.2], ["M9", 71.8, 267.8], ["M9", 71.8, 275.0], ["M9", 71.8, 282.2],
  ["M9", 109.0, 267.8], ["M9", 109.0, 275.0], ["M9", 109.0, 282.2], ["M9", 112.0, 267.8], ["M9", 112.0, 275.0], ["M9", 112.0, 282.2], ["M9", 115.0, 267.8], ["M9", 115.0, 275.0], ["M9", 115.0, 282.2],
  ["M9", 152.2, 267.8], ["M9", 152.2, 275.0], ["M9", 152.2, 282.2], ["M9", 155.2, 267.8], ["M9", 155.2, 275.0], ["M9", 155.2, 282.2], ["M9", 158.2, 267.8], ["M9", 158.2, 275.0], ["M9", 158.2, 282.2],
  ["M9", 195.4, 267.8], ["M9", 195.4, 275.0], ["M9", 195.4, 282.2], ["M9", 198.4, 267.8], ["M9", 198.4, 275.0], ["M9", 198.4, 282.2], ["M9", 201.4, 267.8], ["M9", 201.4, 275.0], ["M9", 201.4, 282.2],
  ["M9", 238.6, 267.8], ["M9", 238.6, 275.0], ["M9", 238.6, 282.2], ["M9", 241.6, 267.8], ["M9", 241.6, 275.0], ["M9", 241.6, 282.2], ["M9", 244.6, 267.8], ["M9", 244.6, 275.0], ["M9", 244.6, 282.2],
  ["M9", 281.8, 267.8], ["M9", 281.8, 275.0], ["M9", 281.8, 282.2], ["M9", 284.8, 267.8], ["M9", 284.8, 275.0], ["M9", 284.8, 282.2], ["M9", 287.8, 267.8], ["M9", 287.8, 275.0], ["M9", 287.8, 282.2],
  ["M9", 22.6, 317.8], ["M9", 22.6, 325.0], ["M9", 22.6, 332.2], ["M9", 25.6, 317.8], ["M9", 25.6, 325.0], ["M9", 25.6, 332.2], ["M9", 28.6, 317.8], ["M9", 28.6, 325.0], ["M9", 28.6, 332.2],
  ["M9", 65.8, 317.8], ["M9", 65.8, 325.0], ["M9", 65.8, 332.2], ["M9", 68.8, 317.8], ["M9", 68.8, 325.0], ["M9", 68.8, 332.2], ["M9", 71.8, 317.8], ["M9", 71.8, 325.0], ["M9", 71.8, 332.2],
  ["M9", 109.0, 317.8], ["M9", 109.0, 325.0], ["M9", 109.0, 332.2], ["M9", 112.0, 317.8], ["M9", 112.0, 325.0], ["M9", 112.0, 332.2], ["M9", 115.0, 317.8], ["M9", 115.0, 325.0], ["M9", 115.0, 332.2],
  ["M9", 152.2, 317.8], ["M9", 152.2, 325.0], ["M9", 152.2, 332.2], ["M9", 155.2, 317.8], ["M9", 155.2, 325.0], ["M9", 155.2, 332.2], ["M9", 158.2, 317.8], ["M9", 158.2, 325.0], ["M9", 158.2, 332.2],
  ["M9", 195.4, 317.8], ["M9", 195.4, 325.0], ["M9", 195.4, 332.2], ["M9", 198.4, 317.8], ["M9", 198.4, 325.0], ["M9", 198.4, 332.2], ["M9", 201.4, 317.8], ["M9", 201.4, 325.0], ["M9", 201.4, 332.2],
  ["M9", 238.6, 317.8], ["M9", 238.6, 325.0], ["M9", 238.6, 332.2], ["M9", 241.6, 317.8], ["M9", 241.6, 325.0], ["M9", 241.6, 332.2], ["M9", 244.6, 317.8], ["M9", 244.6, 325.0], ["M9", 244.6, 332.2],
  ["M9", 281.8, 317.8], ["M9", 281.8, 325.0], ["M9", 281.8, 332.2], ["M9", 284.8, 317.8], ["M9", 284.8, 325.0], ["M9", 284.8, 332.2], ["M9", 287.8, 317.8], ["M9", 287.8, 325.0], ["M9", 287.8, 332.2],
]
sources.VSS = [
  ["M9", 33.4, 17.8], ["M9", 33.4, 25.0], ["M9", 33.4, 32.2], ["M9", 36.4, 17.8], ["M9", 36.4, 25.0], ["M9", 36.4, 32.2], ["M9", 39.4, 17.8], ["M9", 39.4, 25.0], ["M9", 39.4, 32.2],
  ["M9", 76.6, 17.8], ["M9", 76.6, 25.0], ["M9", 76.6, 32.2], ["M9", 79.6, 17.8], ["M9", 79.6, 25.0], ["M9", 79.6, 32.2], ["M9", 82.6, 17.8], ["M9", 82.6, 25.0], ["M9", 82.6, 32.2],
  ["M9", 119.8, 17.8], ["M9", 119.8, 25.0], ["M9", 119.8, 32.2], ["M9", 122.8, 17.8], ["M9", 122.8, 25.0], ["M9", 122.8, 32.2], ["M9", 125.8, 17.8], ["M9", 125.8, 25.0], ["M9", 125.8, 32.2],
  ["M9", 163.0, 17.8], ["M9", 163.0, 25.0], ["M9", 163.0, 32.2], ["M9", 166.0, 17.8], ["M9", 166.0, 25.0], ["M9", 166.0, 32.2], ["M9", 169.0, 17.8], ["M9", 169.0, 25.0], ["M9", 169.0, 32.2],
  ["M9", 206.2, 17.8], ["M9", 206.2, 25.0], ["M9", 206.2, 32.2], ["M9", 209.2, 17.8], ["M9", 209.2, 25.0], ["M9", 209.2, 32.2], ["M9", 212.2, 17.8], ["M9", 212.2, 25.0], ["M9", 212.2, 32.2],
  ["M9", 249.4, 17.8], ["M9", 249.4, 25.0], ["M9", 249.4, 32.2], ["M9", 252.4, 17.8], ["M9", 252.4, 25.0], ["M9", 252.4, 32.2], ["M9", 255.4, 17.8], ["M9", 255.4, 25.0], ["M9", 255.4, 32.2],
  ["M9", 292.6, 17.8], ["M9", 292.6, 25.0], ["M9", 292.6, 32.2], ["M9", 295.6, 17.8], ["M9", 295.6, 25.0], ["M9", 295.6, 32.2], ["M9", 298.6, 17.8], ["M9", 298.6, 25.0], ["M9", 298.6, 32.2],
  ["M9", 33.4, 67.8], ["M9", 33.4, 75.0], ["M9", 33.4, 82.2], ["M9", 36.4, 67.8], ["M9", 36.4, 75.0], ["M9", 36.4, 82.2], ["M9", 39.4, 67.8], ["M9", 39.4, 75.0], ["M9", 39.4, 82.2],
  ["M9", 76.6, 67.8], ["M9", 76.6, 75.0], ["M9", 76.6, 82.2], ["M9", 79.6, 67.8], ["M9", 79.6, 75.0], ["M9", 79.6, 82.2], ["M9", 82.6, 67.8], ["M9", 82.6, 75.0], ["M9", 82.6, 82.2],
  ["M9", 119.8, 67.8], ["M9", 119.8, 75.0], ["M9", 119.8, 82.2], ["M9", 122.8, 67.8], ["M9", 122.8, 75.0], ["M9", 122.8, 82.2], ["M9", 125.8, 67.8], ["M9", 125.8, 75.0], ["M9", 125.8, 82.2],
  ["M9", 163.0, 67.8], ["M9", 163.0, 75.0], ["M9", 163.0, 82.2], ["M9", 166.0, 67.8], ["M9", 166.0, 75.0], ["M9", 166.0, 82.2], ["M9", 169.0, 67.8], ["M9", 169.0, 75.0], ["M9", 169.0, 82.2],
  ["M9", 206.2, 67.8], ["M9", 206.2, 75.0], ["M9", 206.2, 82.2], ["M9", 209.2, 67.8], ["M9", 209.2, 75.0], ["M9", 209.2, 82.2], ["M9", 212.2, 67.8], ["M9", 212.2, 75.0], ["M9", 212.2, 82.2],
  ["M9", 249.4, 67.8], ["M9", 249.4, 75.0], ["M9", 249.4, 82.2], ["M9", 252.4, 67.8], ["M9", 252.4, 75.0], ["M9", 252.4, 82.2], ["M9", 255.4, 67.8], ["M9", 255.4, 75.0], ["M9", 255.4, 82.2],
  ["M9", 292.6, 67.8], ["M9", 292.6, 75.0], ["M9", 292.6, 82.2], ["M9", 295.6, 67.8], ["M9", 295.6, 75.0], ["M9", 295.6, 82.2], ["M9", 298.6, 67.8], ["M9", 298.6, 75.0], ["M9", 298.6, 82.2],
  ["M9", 33.4, 117.8], ["M9", 33.4, 125.0], ["M9", 33.4, 132.2], ["M9", 36.4, 117.8], ["M9", 36.4, 125.0], ["M9", 36.4, 132.2], ["M9", 39.4, 117.8], ["M9", 39.4, 125.0], ["M9", 39.4, 132.2],
  ["M9", 76.6, 117.8], ["M9", 76.6, 125.0], ["M9", 76.6, 132.2], ["M9", 79.6, 117.8], ["M9", 79.6, 125.0], ["M9", 79.6, 132.2], ["M9", 82.6, 117.8], ["M9", 82.6, 125.0], ["M9", 82.6, 132.2],
  ["M9", 119.8, 117.8], ["M9", 119.8, 125.0], ["M9", 119.8, 132.2], ["M9", 122.8, 117.8], ["M9", 122.8, 125.0], ["M9", 122.8, 132.2], ["M9", 125.8, 117.8], ["M9", 125.8, 125.0], ["M9", 125.8, 132.2],
  ["M9", 163.0, 117.8], ["M9", 163.0, 125.0], ["M9", 163.0, 132.2], ["M9", 166.0, 117.8], ["M9", 166.0, 125.0], ["M9", 166.0, 132.2], ["M9", 169.0, 117.8], ["M9", 169.0, 125.0], ["M9", 169.0, 132.2],
  ["M9", 206.2, 117.8], ["M9", 206.2, 125.0], ["M9", 206.2, 132.2], ["M9", 209.2, 117.8], ["M9", 209.2, 125.0], ["M9", 209.2, 132.2], ["M9", 212.2, 117.8], ["M9", 212.2, 125.0], ["M9", 212.2, 132.2],
  ["M9", 249.4, 117.8], ["M9", 249.4, 125.0], ["M9", 249.4, 132.2], ["M9", 252.4, 117.8], ["M9", 252.4, 125.0], ["M9", 252.4, 132.2], ["M9", 255.4, 117.8], ["M9", 255.4, 125.0], ["M9", 255.4, 132.2],
  ["M9", 292.6, 117.8], ["M9", 292.6, 125.0], ["M9", 292.6, 132.2], ["M9", 295.6, 117.8], ["M9", 295.6, 125.0], ["M9", 295.6, 132.2], ["M9", 298.6, 117.8], ["M9", 298.6, 125.0], ["M9", 298.6, 132.2],
  ["M9", 33.4, 167.8], ["M9", 33.4, 175.0], ["M9", 33.4, 182.2], ["M9", 36.4, 167.8], ["M9", 36.4, 175.0], ["M9", 36.4, 182.2], ["M9", 39.4, 167.8], ["M9", 39.4, 175.0], ["M9", 39.4, 182.2],
  ["M9", 76.6, 167.8], ["M9", 76.6, 175.0], ["M9", 76.6, 182.2], ["M9", 79.6, 167.8], ["M9", 79.6, 175.0], ["M9", 79.6, 182.2], ["M9", 82.6, 167.8], ["M9", 82.6, 175.0], ["M9", 82.6, 182.2],
  ["M9", 119.8, 167.8], ["M9", 119.8, 175.0], ["M9", 119.8, 182.2], ["M9", 122.8, 167.8], ["M9", 122.8, 175.0], ["M9", 122.8, 182.2], ["M9", 125.8, 167.8], ["M9", 125.8, 175.0], ["M9", 125.8, 182.2],
  ["M9", 163.0, 167.8], ["M9", 163.0, 175.0], ["M9", 163.0, 182.2], ["M9", 166.0, 167.8], ["M9", 166.0, 175.0], ["M9", 166.0, 182.2], ["M9", 169.0, 167.8], ["M9", 169.0, 175.0], ["M9", 169.0, 182.2],
  ["M9", 206.2, 167.8], ["M9", 206.2, 175.0], ["M9", 206.2, 182.2], ["M9", 209.2, 167.8], ["M9", 209.2, 175.0], ["M9", 209.2, 182.2], ["M9", 212.2, 167.8], ["M9", 212.2, 175.0], ["M9", 212.2, 182.2],
  ["M9", 249.4, 167.8], ["M9", 249.4, 175.0], ["M9", 249.4, 182.2], ["M9", 252.4, 167.8], ["M9", 252.4, 175.0], ["M9", 252.4, 182.2], ["M9", 255.4, 167.8], ["M9", 255.4, 175.0], ["M9", 255.4, 182.2],
  ["M9", 292.6, 167.8], ["M9", 292.6, 175.0], ["M9", 292.6, 182.2], ["M9", 295.6, 167.8], ["M9", 295.6, 175.0], ["M9", 295.6, 182.2], ["M9", 298.6, 167.8], ["M9", 298.6, 175.0], ["M9", 298.6, 182.2],
  ["M9", 33.4, 217.8], ["M9", 33.4, 225.0], ["M9", 33.4, 232.2], ["M9", 36.4, 217.8], ["M9", 36.4, 225.0], ["M9", 36.4, 232.2], ["M9", 39.4, 217.8], ["M9", 39.4, 225.0], ["M9", 39.4, 232.2],
  ["M9", 76.6, 217.8], ["M9", 76.6, 225.0], ["M9", 76.6, 232.2], ["M9", 79.6, 217.8], ["M9", 79.6, 225.0], ["M9", 79.6, 232.2], ["M9", 82.6, 217.8], ["M9", 82.6, 225.0], ["M9", 82.6, 232.2],
  ["M9", 119.8, 217.8], ["M9", 119.8, 225.0], ["M9", 119.8, 232.2], ["M9", 122.8, 217.8], ["M9", 122.8, 225.0], ["M9", 122.8, 232.2], ["M9", 125.8, 217.8], ["M9", 125.8, 225.0], ["M9", 125.8, 232.2],
  ["M9", 163.0, 217.8], ["M9", 163.0, 225.0], ["M9", 163.0, 232.2], ["M9", 166.0, 217.8], ["M9", 166.0, 225.0], ["M9", 166.0, 232.2], ["M9", 169.0, 217.8], ["M9", 169.0, 225.0], ["M9", 169.0, 232.2],
  ["M9", 206.2, 217.8], ["M9", 206.2, 225.0], ["M9", 206.2, 232.2], ["M9", 209.2, 217.8], ["M9", 209.2, 225.0], ["M9", 209.2, 232.2], ["M9", 212.2, 217.8], ["M9", 212.2, 225.0], ["M9", 212.2, 232.2],
  ["M9", 249.4, 217.8], ["M9", 249.4, 225.0], ["M9", 249.4, 232.2], ["M9", 252.4, 217.8], ["M9", 252.4, 225.0], ["M9", 252.4, 232.2], ["M9", 255.4, 217.8], ["M9", 255.4, 225.0], ["M9", 255.4, 232.2],
  ["M9", 292.6, 217.8], ["M9", 292.6, 225.0], ["M9", 292.6, 232.2], ["M9", 295.6, 217.8], ["M9", 295.6, 225.0], ["M9", 295.6, 232.2], ["M9", 298.6, 217.8], ["M9", 298.6, 225.0], ["M9", 298.6, 232.2],
  ["M9", 33.4, 267.8], ["M9", 33.4, 275.0], ["M9", 33.4, 282.2], ["M9", 36.4, 267.8], ["M9", 36.4, 275.0], ["M9", 36.4, 282.2], ["M9", 39.4, 267.8], ["M9", 39.4, 275.0], ["M9", 39.4, 282.2],
  ["M9", 76.6, 267.8], ["M9", 76.6, 275.0], ["M9", 76.6, 282.2], ["M9", 79.6, 267.8], ["M9", 79.6, 275.0], ["M9", 79.6, 282.2], ["M9", 82.6, 267.8], ["M9", 82.6, 275.0], ["M9", 82.6, 282.2],
  ["M9", 119.8, 267.8], ["M9", 119.8, 275.0], ["M9", 119.8, 282.2], ["M9", 122.8, 267.8], ["M9", 122.8, 275.0], ["M9", 122.8, 282.2], ["M9", 125.8, 267.8], ["M9", 125.8, 275.0], ["M9", 125.8, 282.2],
  ["M9", 163.0, 267.8], ["M9", 163.0, 275.0], ["M9", 163.0, 282.2], ["M9", 166.0, 267.8], ["M9", 166.0, 275.0], ["M9", 166.0, 282.2], ["M9", 169.0, 267.8], ["M9", 169.0, 275.0], ["M9", 169.0, 282.2],
  ["M9", 206.2, 267.8], ["M9", 206.2, 275.0], ["M9", 206.2, 282.2], ["M9", 209.2, 267.8], ["M9", 209.2, 275.0], ["M9", 209.2, 282.2], ["M9", 212.2, 267.8], ["M9", 212.2, 275.0], ["M9", 212.2, 282.2],
  ["M9", 249.4, 267.8], ["M9", 249.4, 275.0], ["M9", 249.4, 282.2], ["M9", 252.4, 267.8], ["M9", 252.4, 275.0], ["M9", 252.4, 282.2], ["M9", 255.4, 267.8], ["M9", 255.4, 275.0], ["M9", 255.4, 282.2],
  ["M9", 292.6, 267.8], ["M9", 292.6, 275.0], ["M9", 292.6, 282.2], ["M9", 295.6, 267.8], ["M9", 295.6, 275.0], ["M9", 295.6, 282.2], ["M9", 298.6, 267.8], ["M9", 298.6, 275.0], ["M9", 298.6, 282.2],
  ["M9", 33.4, 317.8], ["M9", 33.4, 325.0], ["M9", 33.4, 332.2], ["M9", 36.4, 317.8], ["M9", 36.4, 325.0], ["M9", 36.4, 332.2], ["M9", 39.4, 317.8], ["M9", 39.4, 325.0], ["M9", 39.4, 332.2],
  ["M9", 76.6, 317.8], ["M9", 76.6, 325.0], ["M9", 76.6, 332.2], ["M9", 79.6, 317.8], ["M9", 79.6, 325.0], ["M9", 79.6, 332.2], ["M9", 82.6, 317.8], ["M9", 82.6, 325.0], ["M9", 82.6, 332.2],
  ["M9", 119.8, 317.8], ["M9", 119.8, 325.0], ["M9", 119.8, 332.2], ["M9", 122.8, 317.8], ["M9", 122.8, 325.0], ["M9", 122.8, 332.2], ["M9", 125.8, 317.8], ["M9", 125.8, 325.0], ["M9", 125.8, 332.2],
  ["M9", 163.0, 317.8], ["M9", 163.0, 325.0], ["M9", 163.0, 332.2], ["M9", 166.0, 317.8], ["M9", 166.0, 325.0], ["M9", 166.0, 332.2], ["M9", 169.0, 317.8], ["M9", 169.0, 325.0], ["M9", 169.0, 332.2],
  ["M9", 206.2, 317.8], ["M9", 206.2, 325.0], ["M9", 206.2, 332.2], ["M9", 209.2, 317.8], ["M9", 209.2, 325.0], ["M9", 209.2, 332.2], ["M9", 212.2, 317.8], ["M9", 212.2, 325.0], ["M9", 212.2, 332.2],
  ["M9", 249.4, 317.8], ["M9", 249.4, 325.0], ["M9", 249.4, 332.2], ["M9", 252.4, 317.8], ["M9", 252.4, 325.0], ["M9", 252.4, 332.2], ["M9", 255.4, 317.8], ["M9", 255.4, 325.0], ["M9", 255.4, 332.2],
  ["M9", 292.6, 317.8], ["M9", 292.6, 325.0], ["M9", 292.6, 332.2], ["M9", 295.6, 317.8], ["M9", 295.6, 325.0], ["M9", 295.6, 332.2], ["M9", 298.6, 317.8], ["M9", 298.6, 325.0], ["M9", 298.6, 332.2],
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
