include = "signoff/mve_engine.limits.toml"
design = "designs/mve_engine.json"

[vars]
results = "build/mve_engine/results/asap7/mve_engine/base"
tile = "build/mve_tile"

[files]
synth = "$results/1_2_yosys.v"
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
lef = "$tile/abstract/mve_tile.lef"
gds = "$tile/results/asap7/mve_tile/base/6_final.gds"
lib = { slow = "$tile/abstract/mve_tile_slow.lib", typical = "$tile/abstract/mve_tile_typical.lib", fast = "$tile/abstract/mve_tile_fast.lib" }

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
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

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
# Feed points stand for the SoC's bumps on M9, each rail every 43.2 um
# across and 50 um up, for a 300 by 400 um outline. The x positions assume
# VDD straps on M9 every 21.6 um from x = 21.6 and VSS straps 10.8 um east of
# them, and must move with the engine's grid if it differs.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 21.6, 25.0], ["M9", 64.8, 25.0], ["M9", 108.0, 25.0], ["M9", 151.2, 25.0], ["M9", 194.4, 25.0], ["M9", 237.6, 25.0], ["M9", 280.8, 25.0],
  ["M9", 21.6, 75.0], ["M9", 64.8, 75.0], ["M9", 108.0, 75.0], ["M9", 151.2, 75.0], ["M9", 194.4, 75.0], ["M9", 237.6, 75.0], ["M9", 280.8, 75.0],
  ["M9", 21.6, 125.0], ["M9", 64.8, 125.0], ["M9", 108.0, 125.0], ["M9", 151.2, 125.0], ["M9", 194.4, 125.0], ["M9", 237.6, 125.0], ["M9", 280.8, 125.0],
  ["M9", 21.6, 175.0], ["M9", 64.8, 175.0], ["M9", 108.0, 175.0], ["M9", 151.2, 175.0], ["M9", 194.4, 175.0], ["M9", 237.6, 175.0], ["M9", 280.8, 175.0],
  ["M9", 21.6, 225.0], ["M9", 64.8, 225.0], ["M9", 108.0, 225.0], ["M9", 151.2, 225.0], ["M9", 194.4, 225.0], ["M9", 237.6, 225.0], ["M9", 280.8, 225.0],
  ["M9", 21.6, 275.0], ["M9", 64.8, 275.0], ["M9", 108.0, 275.0], ["M9", 151.2, 275.0], ["M9", 194.4, 275.0], ["M9", 237.6, 275.0], ["M9", 280.8, 275.0],
  ["M9", 21.6, 325.0], ["M9", 64.8, 325.0], ["M9", 108.0, 325.0], ["M9", 151.2, 325.0], ["M9", 194.4, 325.0], ["M9", 237.6, 325.0], ["M9", 280.8, 325.0],
  ["M9", 21.6, 375.0], ["M9", 64.8, 375.0], ["M9", 108.0, 375.0], ["M9", 151.2, 375.0], ["M9", 194.4, 375.0], ["M9", 237.6, 375.0], ["M9", 280.8, 375.0],
]
sources.VSS = [
  ["M9", 54.0, 25.0], ["M9", 97.2, 25.0], ["M9", 140.4, 25.0], ["M9", 183.6, 25.0], ["M9", 226.8, 25.0], ["M9", 270.0, 25.0],
  ["M9", 54.0, 75.0], ["M9", 97.2, 75.0], ["M9", 140.4, 75.0], ["M9", 183.6, 75.0], ["M9", 226.8, 75.0], ["M9", 270.0, 75.0],
  ["M9", 54.0, 125.0], ["M9", 97.2, 125.0], ["M9", 140.4, 125.0], ["M9", 183.6, 125.0], ["M9", 226.8, 125.0], ["M9", 270.0, 125.0],
  ["M9", 54.0, 175.0], ["M9", 97.2, 175.0], ["M9", 140.4, 175.0], ["M9", 183.6, 175.0], ["M9", 226.8, 175.0], ["M9", 270.0, 175.0],
  ["M9", 54.0, 225.0], ["M9", 97.2, 225.0], ["M9", 140.4, 225.0], ["M9", 183.6, 225.0], ["M9", 226.8, 225.0], ["M9", 270.0, 225.0],
  ["M9", 54.0, 275.0], ["M9", 97.2, 275.0], ["M9", 140.4, 275.0], ["M9", 183.6, 275.0], ["M9", 226.8, 275.0], ["M9", 270.0, 275.0],
  ["M9", 54.0, 325.0], ["M9", 97.2, 325.0], ["M9", 140.4, 325.0], ["M9", 183.6, 325.0], ["M9", 226.8, 325.0], ["M9", 270.0, 325.0],
  ["M9", 54.0, 375.0], ["M9", 97.2, 375.0], ["M9", 140.4, 375.0], ["M9", 183.6, 375.0], ["M9", 226.8, 375.0], ["M9", 270.0, 375.0],
]
