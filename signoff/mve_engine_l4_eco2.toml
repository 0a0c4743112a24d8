include = "signoff/mve_engine_l4_eco2.limits.toml"
design = "designs/mve_engine_l4_eco2.json"

# DRC alone checks 244 windows of the engine and takes about an hour.
patience = 3

# The engine of ECO 2 is the spare base's routed engine after its hold ECO,
# unchanged, with eight tiles of ECO 2. Its database is reported and
# streamed again with the ECO tile's views.
[vars]
start = "build/mve_engine_l4_spare/results/asap7/mve_engine_l4_spare/eco"
base = "build/mve_engine_l4_spare/results/asap7/mve_engine_l4_spare/base"
results = "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco"
tile = "build/mve_tile_l4_eco2"

[files]
synth = "$base/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# FROZEN
# ECO 2 leaves the engine's layout as it is, so its DEF equals the start's
# and a layout comparison would prove nothing. The start is therefore the
# spare engine's final netlist after its hold ECO. That the DEF, netlist and
# SPEF are the spare engine's byte for byte is checked by
# eco2-engine-unchanged.
[frozen]
start = "$start/6_final.v"
keep = ["ports", "netlist", "logic", "clock_tree"]

# GOALS OF ECO 2
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
gds = "$tile/results/asap7/mve_tile_l4_eco2/eco/6_final.gds"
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
  ["M9", 11.2, 17.8], ["M9", 11.2, 25.0], ["M9", 11.2, 32.2], ["M9", 18.4, 17.8], ["M9", 18.4, 25.0], ["M9", 18.4, 32.2], ["M9", 25.6, 17.8], ["M9", 25.6, 25.0], ["M9", 25.6, 32.2],
  ["M9", 47.2, 17.8], ["M9", 47.2, 25.0], ["M9", 47.2, 32.2], ["M9", 54.4, 17.8], ["M9", 54.4, 25.0], ["M9", 54.4, 32.2], ["M9", 61.6, 17.8], ["M9", 61.6, 25.0], ["M9", 61.6, 32.2],
  ["M9", 83.2, 17.8], ["M9", 83.2, 25.0], ["M9", 83.2, 32.2], ["M9", 90.4, 17.8], ["M9", 90.4, 25.0], ["M9", 90.4, 32.2], ["M9", 97.6, 17.8], ["M9", 97.6, 25.0], ["M9", 97.6, 32.2],
  ["M9", 119.2, 17.8], ["M9", 119.2, 25.0], ["M9", 119.2, 32.2], ["M9", 126.4, 17.8], ["M9", 126.4, 25.0], ["M9", 126.4, 32.2], ["M9", 133.6, 17.8], ["M9", 133.6, 25.0], ["M9", 133.6, 32.2],
  ["M9", 155.2, 17.8], ["M9", 155.2, 25.0], ["M9", 155.2, 32.2], ["M9", 162.4, 17.8], ["M9", 162.4, 25.0], ["M9", 162.4, 32.2], ["M9", 169.6, 17.8], ["M9", 169.6, 25.0], ["M9", 169.6, 32.2],
  ["M9", 191.2, 17.8], ["M9", 191.2, 25.0], ["M9", 191.2, 32.2], ["M9", 198.4, 17.8], ["M9", 198.4, 25.0], ["M9", 198.4, 32.2], ["M9", 205.6, 17.8], ["M9", 205.6, 25.0], ["M9", 205.6, 32.2],
  ["M9", 227.2, 17.8], ["M9", 227.2, 25.0], ["M9", 227.2, 32.2], ["M9", 234.4, 17.8], ["M9", 234.4, 25.0], ["M9", 234.4, 32.2], ["M9", 241.6, 17.8], ["M9", 241.6, 25.0], ["M9", 241.6, 32.2],
  ["M9", 263.2, 17.8], ["M9", 263.2, 25.0], ["M9", 263.2, 32.2], ["M9", 270.4, 17.8], ["M9", 270.4, 25.0], ["M9", 270.4, 32.2], ["M9", 277.6, 17.8], ["M9", 277.6, 25.0], ["M9", 277.6, 32.2],
  ["M9", 299.2, 17.8], ["M9", 299.2, 25.0], ["M9", 299.2, 32.2], ["M9", 306.4, 17.8], ["M9", 306.4, 25.0], ["M9", 306.4, 32.2], ["M9", 313.6, 17.8], ["M9", 313.6, 25.0], ["M9", 313.6, 32.2],
  ["M9", 11.2, 67.8], ["M9", 11.2, 75.0], ["M9", 11.2, 82.2], ["M9", 18.4, 67.8], ["M9", 18.4, 75.0], ["M9", 18.4, 82.2], ["M9", 25.6, 67.8], ["M9", 25.6, 75.0], ["M9", 25.6, 82.2],
  ["M9", 47.2, 67.8], ["M9", 47.2, 75.0], ["M9", 47.2, 82.2], ["M9", 54.4, 67.8], ["M9", 54.4, 75.0], ["M9", 54.4, 82.2], ["M9", 61.6, 67.8], ["M9", 61.6, 75.0], ["M9", 61.6, 82.2],
  ["M9", 83.2, 67.8], ["M9", 83.2, 75.0], ["M9", 83.2, 82.2], ["M9", 90.4, 67.8], ["M9", 90.4, 75.0], ["M9", 90.4, 82.2], ["M9", 97.6, 67.8], ["M9", 97.6, 75.0], ["M9", 97.6, 82.2],
  ["M9", 119.2, 67.8], ["M9", 119.2, 75.0], ["M9", 119.2, 82.2], ["M9", 126.4, 67.8], ["M9", 126.4, 75.0], ["M9", 126.4, 82.2], ["M9", 133.6, 67.8], ["M9", 133.6, 75.0], ["M9", 133.6, 82.2],
  ["M9", 155.2, 67.8], ["M9", 155.2, 75.0], ["M9", 155.2, 82.2], ["M9", 162.4, 67.8], ["M9", 162.4, 75.0], ["M9", 162.4, 82.2], ["M9", 169.6, 67.8], ["M9", 169.6, 75.0], ["M9", 169.6, 82.2],
  ["M9", 191.2, 67.8], ["M9", 191.2, 75.0], ["M9", 191.2, 82.2], ["M9", 198.4, 67.8], ["M9", 198.4, 75.0], ["M9", 198.4, 82.2], ["M9", 205.6, 67.8], ["M9", 205.6, 75.0], ["M9", 205.6, 82.2],
  ["M9", 227.2, 67.8], ["M9", 227.2, 75.0], ["M9", 227.2, 82.2], ["M9", 234.4, 67.8], ["M9", 234.4, 75.0], ["M9", 234.4, 82.2], ["M9", 241.6, 67.8], ["M9", 241.6, 75.0], ["M9", 241.6, 82.2],
  ["M9", 263.2, 67.8], ["M9", 263.2, 75.0], ["M9", 263.2, 82.2], ["M9", 270.4, 67.8], ["M9", 270.4, 75.0], ["M9", 270.4, 82.2], ["M9", 277.6, 67.8], ["M9", 277.6, 75.0], ["M9", 277.6, 82.2],
  ["M9", 299.2, 67.8], ["M9", 299.2, 75.0], ["M9", 299.2, 82.2], ["M9", 306.4, 67.8], ["M9", 306.4, 75.0], ["M9", 306.4, 82.2], ["M9", 313.6, 67.8], ["M9", 313.6, 75.0], ["M9", 313.6, 82.2],
  ["M9", 11.2, 117.8], ["M9", 11.2, 125.0], ["M9", 11.2, 132.2], ["M9", 18.4, 117.8], ["M9", 18.4, 125.0], ["M9", 18.4, 132.2], ["M9", 25.6, 117.8], ["M9", 25.6, 125.0], ["M9", 25.6, 132.2],
  ["M9", 47.2, 117.8], ["M9", 47.2, 125.0], ["M9", 47.2, 132.2], ["M9", 54.4, 117.8], ["M9", 54.4, 125.0], ["M9", 54.4, 132.2], ["M9", 61.6, 117.8], ["M9", 61.6, 125.0], ["M9", 61.6, 132.2],
  ["M9", 83.2, 117.8], ["M9", 83.2, 125.0], ["M9", 83.2, 132.2], ["M9", 90.4, 117.8], ["M9", 90.4, 125.0], ["M9", 90.4, 132.2], ["M9", 97.6, 117.8], ["M9", 97.6, 125.0], ["M9", 97.6, 132.2],
  ["M9", 119.2, 117.8], ["M9", 119.2, 125.0], ["M9", 119.2, 132.2], ["M9", 126.4, 117.8], ["M9", 126.4, 125.0], ["M9", 126.4, 132.2], ["M9", 133.6, 117.8], ["M9", 133.6, 125.0], ["M9", 133.6, 132.2],
  ["M9", 155.2, 117.8], ["M9", 155.2, 125.0], ["M9", 155.2, 132.2], ["M9", 162.4, 117.8], ["M9", 162.4, 125.0], ["M9", 162.4, 132.2], ["M9", 169.6, 117.8], ["M9", 169.6, 125.0], ["M9", 169.6, 132.2],
  ["M9", 191.2, 117.8], ["M9", 191.2, 125.0], ["M9", 191.2, 132.2], ["M9", 198.4, 117.8], ["M9", 198.4, 125.0], ["M9", 198.4, 132.2], ["M9", 205.6, 117.8], ["M9", 205.6, 125.0], ["M9", 205.6, 132.2],
  ["M9", 227.2, 117.8], ["M9", 227.2, 125.0], ["M9", 227.2, 132.2], ["M9", 234.4, 117.8], ["M9", 234.4, 125.0], ["M9", 234.4, 132.2], ["M9", 241.6, 117.8], ["M9", 241.6, 125.0], ["M9", 241.6, 132.2],
  ["M9", 263.2, 117.8], ["M9", 263.2, 125.0], ["M9", 263.2, 132.2], ["M9", 270.4, 117.8], ["M9", 270.4, 125.0], ["M9", 270.4, 132.2], ["M9", 277.6, 117.8], ["M9", 277.6, 125.0], ["M9", 277.6, 132.2],
  ["M9", 299.2, 117.8], ["M9", 299.2, 125.0], ["M9", 299.2, 132.2], ["M9", 306.4, 117.8], ["M9", 306.4, 125.0], ["M9", 306.4, 132.2], ["M9", 313.6, 117.8], ["M9", 313.6, 125.0], ["M9", 313.6, 132.2],
  ["M9", 11.2, 167.8], ["M9", 11.2, 175.0], ["M9", 11.2, 182.2], ["M9", 18.4, 167.8], ["M9", 18.4, 175.0], ["M9", 18.4, 182.2], ["M9", 25.6, 167.8], ["M9", 25.6, 175.0], ["M9", 25.6, 182.2],
  ["M9", 47.2, 167.8], ["M9", 47.2, 175.0], ["M9", 47.2, 182.2], ["M9", 54.4, 167.8], ["M9", 54.4, 175.0], ["M9", 54.4, 182.2], ["M9", 61.6, 167.8], ["M9", 61.6, 175.0], ["M9", 61.6, 182.2],
  ["M9", 83.2, 167.8], ["M9", 83.2, 175.0], ["M9", 83.2, 182.2], ["M9", 90.4, 167.8], ["M9", 90.4, 175.0], ["M9", 90.4, 182.2], ["M9", 97.6, 167.8], ["M9", 97.6, 175.0], ["M9", 97.6, 182.2],
  ["M9", 119.2, 167.8], ["M9", 119.2, 175.0], ["M9", 119.2, 182.2], ["M9", 126.4, 167.8], ["M9", 126.4, 175.0], ["M9", 126.4, 182.2], ["M9", 133.6, 167.8], ["M9", 133.6, 175.0], ["M9", 133.6, 182.2],
  ["M9", 155.2, 167.8], ["M9", 155.2, 175.0], ["M9", 155.2, 182.2], ["M9", 162.4, 167.8], ["M9", 162.4, 175.0], ["M9", 162.4, 182.2], ["M9", 169.6, 167.8], ["M9", 169.6, 175.0], ["M9", 169.6, 182.2],
  ["M9", 191.2, 167.8], ["M9", 191.2, 175.0], ["M9", 191.2, 182.2], ["M9", 198.4, 167.8], ["M9", 198.4, 175.0], ["M9", 198.4, 182.2], ["M9", 205.6, 167.8], ["M9", 205.6, 175.0], ["M9", 205.6, 182.2],
  ["M9", 227.2, 167.8], ["M9", 227.2, 175.0], ["M9", 227.2, 182.2], ["M9", 234.4, 167.8], ["M9", 234.4, 175.0], ["M9", 234.4, 182.2], ["M9", 241.6, 167.8], ["M9", 241.6, 175.0], ["M9", 241.6, 182.2],
  ["M9", 263.2, 167.8], ["M9", 263.2, 175.0], ["M9", 263.2, 182.2], ["M9", 270.4, 167.8], ["M9", 270.4, 175.0], ["M9", 270.4, 182.2], ["M9", 277.6, 167.8], ["M9", 277.6, 175.0], ["M9", 277.6, 182.2],
  ["M9", 299.2, 167.8], ["M9", 299.2, 175.0], ["M9", 299.2, 182.2], ["M9", 306.4, 167.8], ["M9", 306.4, 175.0], ["M9", 306.4, 182.2], ["M9", 313.6, 167.8], ["M9", 313.6, 175.0], ["M9", 313.6, 182.2],
  ["M9", 11.2, 217.8], ["M9", 11.2, 225.0], ["M9", 11.2, 232.2], ["M9", 18.4, 217.8], ["M9", 18.4, 225.0], ["M9", 18.4, 232.2], ["M9", 25.6, 217.8], ["M9", 25.6, 225.0], ["M9", 25.6, 232.2],
  ["M9", 47.2, 217.8], ["M9", 47.2, 225.0], ["M9", 47.2, 232.2], ["M9", 54.4, 217.8], ["M9", 54.4, 225.0], ["M9", 54.4, 232.2], ["M9", 61.6, 217.8], ["M9", 61.6, 225.0], ["M9", 61.6, 232.2],
  ["M9", 83.2, 217.8], ["M9", 83.2, 225.0], ["M9", 83.2, 232.2], ["M9", 90.4, 217.8], ["M9", 90.4, 225.0], ["M9", 90.4, 232.2], ["M9", 97.6, 217.8], ["M9", 97.6, 225.0], ["M9", 97.6, 232.2],
  ["M9", 119.2, 217.8], ["M9", 119.2, 225.0], ["M9", 119.2, 232.2], ["M9", 126.4, 217.8], ["M9", 126.4, 225.0], ["M9", 126.4, 232.2], ["M9", 133.6, 217.8], ["M9", 133.6, 225.0], ["M9", 133.6, 232.2],
  ["M9", 155.2, 217.8], ["M9", 155.2, 225.0], ["M9", 155.2, 232.2], ["M9", 162.4, 217.8], ["M9", 162.4, 225.0], ["M9", 162.4, 232.2], ["M9", 169.6, 217.8], ["M9", 169.6, 225.0], ["M9", 169.6, 232.2],
  ["M9", 191.2, 217.8], ["M9", 191.2, 225.0], ["M9", 191.2, 232.2], ["M9", 198.4, 217.8], ["M9", 198.4, 225.0], ["M9", 198.4, 232.2], ["M9", 205.6, 217.8], ["M9", 205.6, 225.0], ["M9", 205.6, 232.2],
  ["M9", 227.2, 217.8], ["M9", 227.2, 225.0], ["M9", 227.2, 232.2], ["M9", 234.4, 217.8], ["M9", 234.4, 225.0], ["M9", 234.4, 232.2], ["M9", 241.6, 217.8], ["M9", 241.6, 225.0], ["M9", 241.6, 232.2],
  ["M9", 263.2, 217.8], ["M9", 263.2, 225.0], ["M9", 263.2, 232.2], ["M9", 270.4, 217.8], ["M9", 270.4, 225.0], ["M9", 270.4, 232.2], ["M9", 277.6, 217.8], ["M9", 277.6, 225.0], ["M9", 277.6, 232.2],
  ["M9", 299.2, 217.8], ["M9", 299.2, 225.0], ["M9", 299.2, 232.2], ["M9", 306.4, 217.8], ["M9", 306.4, 225.0], ["M9", 306.4, 232.2], ["M9", 313.6, 217.8], ["M9", 313.6, 225.0], ["M9", 313.6, 232.2],
  ["M9", 11.2, 267.8], ["M9", 11.2, 275.0], ["M9", 11.2, 282.2], ["M9", 18.4, 267.8], ["M9", 18.4, 275.0], ["M9", 18.4, 282.2], ["M9", 25.6, 267.8], ["M9", 25.6, 275.0], ["M9", 25.6, 282.2],
  ["M9", 47.2, 267.8], ["M9", 47.2, 275.0], ["M9", 47.2, 282.2], ["M9", 54.4, 267.8], ["M9", 54.4, 275.0], ["M9", 54.4, 282.2], ["M9", 61.6, 267.8], ["M9", 61.6, 275.0], ["M9", 61.6, 282.2],
  ["M9", 83.2, 267.8], ["M9", 83.2, 275.0], ["M9", 83.2, 282.2], ["M9", 90.4, 267.8], ["M9", 90.4, 275.0], ["M9", 90.4, 282.2], ["M9", 97.6, 267.8], ["M9", 97.6, 275.0], ["M9", 97.6, 282.2],
  ["M9", 119.2, 267.8], ["M9", 119.2, 275.0], ["M9", 119.2, 282.2], ["M9", 126.4, 267.8], ["M9", 126.4, 275.0], ["M9", 126.4, 282.2], ["M9", 133.6, 267.8], ["M9", 133.6, 275.0], ["M9", 133.6, 282.2],
  ["M9", 155.2, 267.8], ["M9", 155.2, 275.0], ["M9", 155.2, 282.2], ["M9", 162.4, 267.8], ["M9", 162.4, 275.0], ["M9", 162.4, 282.2], ["M9", 169.6, 267.8], ["M9", 169.6, 275.0], ["M9", 169.6, 282.2],
  ["M9", 191.2, 267.8], ["M9", 191.2, 275.0], ["M9", 191.2, 282.2], ["M9", 198.4, 267.8], ["M9", 198.4, 275.0], ["M9", 198.4, 282.2], ["M9", 205.6, 267.8], ["M9", 205.6, 275.0], ["M9", 205.6, 282.2],
  ["M9", 227.2, 267.8], ["M9", 227.2, 275.0], ["M9", 227.2, 282.2], ["M9", 234.4, 267.8], ["M9", 234.4, 275.0], ["M9", 234.4, 282.2], ["M9", 241.6, 267.8], ["M9", 241.6, 275.0], ["M9", 241.6, 282.2],
  ["M9", 263.2, 267.8], ["M9", 263.2, 275.0], ["M9", 263.2, 282.2], ["M9", 270.4, 267.8], ["M9", 270.4, 275.0], ["M9", 270.4, 282.2], ["M9", 277.6, 267.8], ["M9", 277.6, 275.0], ["M9", 277.6, 282.2],
  ["M9", 299.2, 267.8], ["M9", 299.2, 275.0], ["M9", 299.2, 282.2], ["M9", 306.4, 267.8], ["M9", 306.4, 275.0], ["M9", 306.4, 282.2], ["M9", 313.6, 267.8], ["M9", 313.6, 275.0], ["M9", 313.6, 282.2],
  ["M9", 11.2, 317.8], ["M9", 11.2, 325.0], ["M9", 11.2, 332.2], ["M9", 18.4, 317.8], ["M9", 18.4, 325.0], ["M9", 18.4, 332.2], ["M9", 25.6, 317.8], ["M9", 25.6, 325.0], ["M9", 25.6, 332.2],
  ["M9", 47.2, 317.8], ["M9", 47.2, 325.0], ["M9", 47.2, 332.2], ["M9", 54.4, 317.8], ["M9", 54.4, 325.0], ["M9", 54.4, 332.2], ["M9", 61.6, 317.8], ["M9", 61.6, 325.0], ["M9", 61.6, 332.2],
  ["M9", 83.2, 317.8], ["M9", 83.2, 325.0], ["M9", 83.2, 332.2], ["M9", 90.4, 317.8], ["M9", 90.4, 325.0], ["M9", 90.4, 332.2], ["M9", 97.6, 317.8], ["M9", 97.6, 325.0], ["M9", 97.6, 332.2],
  ["M9", 119.2, 317.8], ["M9", 119.2, 325.0], ["M9", 119.2, 332.2], ["M9", 126.4, 317.8], ["M9", 126.4, 325.0], ["M9", 126.4, 332.2], ["M9", 133.6, 317.8], ["M9", 133.6, 325.0], ["M9", 133.6, 332.2],
  ["M9", 155.2, 317.8], ["M9", 155.2, 325.0], ["M9", 155.2, 332.2], ["M9", 162.4, 317.8], ["M9", 162.4, 325.0], ["M9", 162.4, 332.2], ["M9", 169.6, 317.8], ["M9", 169.6, 325.0], ["M9", 169.6, 332.2],
  ["M9", 191.2, 317.8], ["M9", 191.2, 325.0], ["M9", 191.2, 332.2], ["M9", 198.4, 317.8], ["M9", 198.4, 325.0], ["M9", 198.4, 332.2], ["M9", 205.6, 317.8], ["M9", 205.6, 325.0], ["M9", 205.6, 332.2],
  ["M9", 227.2, 317.8], ["M9", 227.2, 325.0], ["M9", 227.2, 332.2], ["M9", 234.4, 317.8], ["M9", 234.4, 325.0], ["M9", 234.4, 332.2], ["M9", 241.6, 317.8], ["M9", 241.6, 325.0], ["M9", 241.6, 332.2],
  ["M9", 263.2, 317.8], ["M9", 263.2, 325.0], ["M9", 263.2, 332.2], ["M9", 270.4, 317.8], ["M9", 270.4, 325.0], ["M9", 270.4, 332.2], ["M9", 277.6, 317.8], ["M9", 277.6, 325.0], ["M9", 277.6, 332.2],
  ["M9", 299.2, 317.8], ["M9", 299.2, 325.0], ["M9", 299.2, 332.2], ["M9", 306.4, 317.8], ["M9", 306.4, 325.0], ["M9", 306.4, 332.2], ["M9", 313.6, 317.8], ["M9", 313.6, 325.0], ["M9", 313.6, 332.2],
  ["M9", 11.2, 367.8], ["M9", 11.2, 375.0], ["M9", 11.2, 382.2], ["M9", 18.4, 367.8], ["M9", 18.4, 375.0], ["M9", 18.4, 382.2], ["M9", 25.6, 367.8], ["M9", 25.6, 375.0], ["M9", 25.6, 382.2],
  ["M9", 47.2, 367.8], ["M9", 47.2, 375.0], ["M9", 47.2, 382.2], ["M9", 54.4, 367.8], ["M9", 54.4, 375.0], ["M9", 54.4, 382.2], ["M9", 61.6, 367.8], ["M9", 61.6, 375.0], ["M9", 61.6, 382.2],
  ["M9", 83.2, 367.8], ["M9", 83.2, 375.0], ["M9", 83.2, 382.2], ["M9", 90.4, 367.8], ["M9", 90.4, 375.0], ["M9", 90.4, 382.2], ["M9", 97.6, 367.8], ["M9", 97.6, 375.0], ["M9", 97.6, 382.2],
  ["M9", 119.2, 367.8], ["M9", 119.2, 375.0], ["M9", 119.2, 382.2], ["M9", 126.4, 367.8], ["M9", 126.4, 375.0], ["M9", 126.4, 382.2], ["M9", 133.6, 367.8], ["M9", 133.6, 375.0], ["M9", 133.6, 382.2],
  ["M9", 155.2, 367.8], ["M9", 155.2, 375.0], ["M9", 155.2, 382.2], ["M9", 162.4, 367.8], ["M9", 162.4, 375.0], ["M9", 162.4, 382.2], ["M9", 169.6, 367.8], ["M9", 169.6, 375.0], ["M9", 169.6, 382.2],
  ["M9", 191.2, 367.8], ["M9", 191.2, 375.0], ["M9", 191.2, 382.2], ["M9", 198.4, 367.8], ["M9", 198.4, 375.0], ["M9", 198.4, 382.2], ["M9", 205.6, 367.8], ["M9", 205.6, 375.0], ["M9", 205.6, 382.2],
  ["M9", 227.2, 367.8], ["M9", 227.2, 375.0], ["M9", 227.2, 382.2], ["M9", 234.4, 367.8], ["M9", 234.4, 375.0], ["M9", 234.4, 382.2], ["M9", 241.6, 367.8], ["M9", 241.6, 375.0], ["M9", 241.6, 382.2],
  ["M9", 263.2, 367.8], ["M9", 263.2, 375.0], ["M9", 263.2, 382.2], ["M9", 270.4, 367.8], ["M9", 270.4, 375.0], ["M9", 270.4, 382.2], ["M9", 277.6, 367.8], ["M9", 277.6, 375.0], ["M9", 277.6, 382.2],
  ["M9", 299.2, 367.8], ["M9", 299.2, 375.0], ["M9", 299.2, 382.2], ["M9", 306.4, 367.8], ["M9", 306.4, 375.0], ["M9", 306.4, 382.2], ["M9", 313.6, 367.8], ["M9", 313.6, 375.0], ["M9", 313.6, 382.2],
]
sources.VSS = [
  ["M9", 22.0, 17.8], ["M9", 22.0, 25.0], ["M9", 22.0, 32.2], ["M9", 29.2, 17.8], ["M9", 29.2, 25.0], ["M9", 29.2, 32.2], ["M9", 36.4, 17.8], ["M9", 36.4, 25.0], ["M9", 36.4, 32.2],
  ["M9", 58.0, 17.8], ["M9", 58.0, 25.0], ["M9", 58.0, 32.2], ["M9", 65.2, 17.8], ["M9", 65.2, 25.0], ["M9", 65.2, 32.2], ["M9", 72.4, 17.8], ["M9", 72.4, 25.0], ["M9", 72.4, 32.2],
  ["M9", 94.0, 17.8], ["M9", 94.0, 25.0], ["M9", 94.0, 32.2], ["M9", 101.2, 17.8], ["M9", 101.2, 25.0], ["M9", 101.2, 32.2], ["M9", 108.4, 17.8], ["M9", 108.4, 25.0], ["M9", 108.4, 32.2],
  ["M9", 130.0, 17.8], ["M9", 130.0, 25.0], ["M9", 130.0, 32.2], ["M9", 137.2, 17.8], ["M9", 137.2, 25.0], ["M9", 137.2, 32.2], ["M9", 144.4, 17.8], ["M9", 144.4, 25.0], ["M9", 144.4, 32.2],
  ["M9", 166.0, 17.8], ["M9", 166.0, 25.0], ["M9", 166.0, 32.2], ["M9", 173.2, 17.8], ["M9", 173.2, 25.0], ["M9", 173.2, 32.2], ["M9", 180.4, 17.8], ["M9", 180.4, 25.0], ["M9", 180.4, 32.2],
  ["M9", 202.0, 17.8], ["M9", 202.0, 25.0], ["M9", 202.0, 32.2], ["M9", 209.2, 17.8], ["M9", 209.2, 25.0], ["M9", 209.2, 32.2], ["M9", 216.4, 17.8], ["M9", 216.4, 25.0], ["M9", 216.4, 32.2],
  ["M9", 238.0, 17.8], ["M9", 238.0, 25.0], ["M9", 238.0, 32.2], ["M9", 245.2, 17.8], ["M9", 245.2, 25.0], ["M9", 245.2, 32.2], ["M9", 252.4, 17.8], ["M9", 252.4, 25.0], ["M9", 252.4, 32.2],
  ["M9", 274.0, 17.8], ["M9", 274.0, 25.0], ["M9", 274.0, 32.2], ["M9", 281.2, 17.8], ["M9", 281.2, 25.0], ["M9", 281.2, 32.2], ["M9", 288.4, 17.8], ["M9", 288.4, 25.0], ["M9", 288.4, 32.2],
  ["M9", 310.0, 17.8], ["M9", 310.0, 25.0], ["M9", 310.0, 32.2], ["M9", 317.2, 17.8], ["M9", 317.2, 25.0], ["M9", 317.2, 32.2], ["M9", 324.4, 17.8], ["M9", 324.4, 25.0], ["M9", 324.4, 32.2],
  ["M9", 22.0, 67.8], ["M9", 22.0, 75.0], ["M9", 22.0, 82.2], ["M9", 29.2, 67.8], ["M9", 29.2, 75.0], ["M9", 29.2, 82.2], ["M9", 36.4, 67.8], ["M9", 36.4, 75.0], ["M9", 36.4, 82.2],
  ["M9", 58.0, 67.8], ["M9", 58.0, 75.0], ["M9", 58.0, 82.2], ["M9", 65.2, 67.8], ["M9", 65.2, 75.0], ["M9", 65.2, 82.2], ["M9", 72.4, 67.8], ["M9", 72.4, 75.0], ["M9", 72.4, 82.2],
  ["M9", 94.0, 67.8], ["M9", 94.0, 75.0], ["M9", 94.0, 82.2], ["M9", 101.2, 67.8], ["M9", 101.2, 75.0], ["M9", 101.2, 82.2], ["M9", 108.4, 67.8], ["M9", 108.4, 75.0], ["M9", 108.4, 82.2],
  ["M9", 130.0, 67.8], ["M9", 130.0, 75.0], ["M9", 130.0, 82.2], ["M9", 137.2, 67.8], ["M9", 137.2, 75.0], ["M9", 137.2, 82.2], ["M9", 144.4, 67.8], ["M9", 144.4, 75.0], ["M9", 144.4, 82.2],
  ["M9", 166.0, 67.8], ["M9", 166.0, 75.0], ["M9", 166.0, 82.2], ["M9", 173.2, 67.8], ["M9", 173.2, 75.0], ["M9", 173.2, 82.2], ["M9", 180.4, 67.8], ["M9", 180.4, 75.0], ["M9", 180.4, 82.2],
  ["M9", 202.0, 67.8], ["M9", 202.0, 75.0], ["M9", 202.0, 82.2], ["M9", 209.2, 67.8], ["M9", 209.2, 75.0], ["M9", 209.2, 82.2], ["M9", 216.4, 67.8], ["M9", 216.4, 75.0], ["M9", 216.4, 82.2],
  ["M9", 238.0, 67.8], ["M9", 238.0, 75.0], ["M9", 238.0, 82.2], ["M9", 245.2, 67.8], ["M9", 245.2, 75.0], ["M9", 245.2, 82.2], ["M9", 252.4, 67.8], ["M9", 252.4, 75.0], ["M9", 252.4, 82.2],
  ["M9", 274.0, 67.8], ["M9", 274.0, 75.0], ["M9", 274.0, 82.2], ["M9", 281.2, 67.8], ["M9", 281.2, 75.0], ["M9", 281.2, 82.2], ["M9", 288.4, 67.8], ["M9", 288.4, 75.0], ["M9", 288.4, 82.2],
  ["M9", 310.0, 67.8], ["M9", 310.0, 75.0], ["M9", 310.0, 82.2], ["M9", 317.2, 67.8], ["M9", 317.2, 75.0], ["M9", 317.2, 82.2], ["M9", 324.4, 67.8], ["M9", 324.4, 75.0], ["M9", 324.4, 82.2],
  ["M9", 22.0, 117.8], ["M9", 22.0, 125.0], ["M9", 22.0, 132.2], ["M9", 29.2, 117.8], ["M9", 29.2, 125.0], ["M9", 29.2, 132.2], ["M9", 36.4, 117.8], ["M9", 36.4, 125.0], ["M9", 36.4, 132.2],
  ["M9", 58.0, 117.8], ["M9", 58.0, 125.0], ["M9", 58.0, 132.2], ["M9", 65.2, 117.8], ["M9", 65.2, 125.0], ["M9", 65.2, 132.2], ["M9", 72.4, 117.8], ["M9", 72.4, 125.0], ["M9", 72.4, 132.2],
  ["M9", 94.0, 117.8], ["M9", 94.0, 125.0], ["M9", 94.0, 132.2], ["M9", 101.2, 117.8], ["M9", 101.2, 125.0], ["M9", 101.2, 132.2], ["M9", 108.4, 117.8], ["M9", 108.4, 125.0], ["M9", 108.4, 132.2],
  ["M9", 130.0, 117.8], ["M9", 130.0, 125.0], ["M9", 130.0, 132.2], ["M9", 137.2, 117.8], ["M9", 137.2, 125.0], ["M9", 137.2, 132.2], ["M9", 144.4, 117.8], ["M9", 144.4, 125.0], ["M9", 144.4, 132.2],
  ["M9", 166.0, 117.8], ["M9", 166.0, 125.0], ["M9", 166.0, 132.2], ["M9", 173.2, 117.8], ["M9", 173.2, 125.0], ["M9", 173.2, 132.2], ["M9", 180.4, 117.8], ["M9", 180.4, 125.0], ["M9", 180.4, 132.2],
  ["M9", 202.0, 117.8], ["M9", 202.0, 125.0], ["M9", 202.0, 132.2], ["M9", 209.2, 117.8], ["M9", 209.2, 125.0], ["M9", 209.2, 132.2], ["M9", 216.4, 117.8], ["M9", 216.4, 125.0], ["M9", 216.4, 132.2],
  ["M9", 238.0, 117.8], ["M9", 238.0, 125.0], ["M9", 238.0, 132.2], ["M9", 245.2, 117.8], ["M9", 245.2, 125.0], ["M9", 245.2, 132.2], ["M9", 252.4, 117.8], ["M9", 252.4, 125.0], ["M9", 252.4, 132.2],
  ["M9", 274.0, 117.8], ["M9", 274.0, 125.0], ["M9", 274.0, 132.2], ["M9", 281.2, 117.8], ["M9", 281.2, 125.0], ["M9", 281.2, 132.2], ["M9", 288.4, 117.8], ["M9", 288.4, 125.0], ["M9", 288.4, 132.2],
  ["M9", 310.0, 117.8], ["M9", 310.0, 125.0], ["M9", 310.0, 132.2], ["M9", 317.2, 117.8], ["M9", 317.2, 125.0], ["M9", 317.2, 132.2], ["M9", 324.4, 117.8], ["M9", 324.4, 125.0], ["M9", 324.4, 132.2],
  ["M9", 22.0, 167.8], ["M9", 22.0, 175.0], ["M9", 22.0, 182.2], ["M9", 29.2, 167.8], ["M9", 29.2, 175.0], ["M9", 29.2, 182.2], ["M9", 36.4, 167.8], ["M9", 36.4, 175.0], ["M9", 36.4, 182.2],
  ["M9", 58.0, 167.8], ["M9", 58.0, 175.0], ["M9", 58.0, 182.2], ["M9", 65.2, 167.8], ["M9", 65.2, 175.0], ["M9", 65.2, 182.2], ["M9", 72.4, 167.8], ["M9", 72.4, 175.0], ["M9", 72.4, 182.2],
  ["M9", 94.0, 167.8], ["M9", 94.0, 175.0], ["M9", 94.0, 182.2], ["M9", 101.2, 167.8], ["M9", 101.2, 175.0], ["M9", 101.2, 182.2], ["M9", 108.4, 167.8], ["M9", 108.4, 175.0], ["M9", 108.4, 182.2],
  ["M9", 130.0, 167.8], ["M9", 130.0, 175.0], ["M9", 130.0, 182.2], ["M9", 137.2, 167.8], ["M9", 137.2, 175.0], ["M9", 137.2, 182.2], ["M9", 144.4, 167.8], ["M9", 144.4, 175.0], ["M9", 144.4, 182.2],
  ["M9", 166.0, 167.8], ["M9", 166.0, 175.0], ["M9", 166.0, 182.2], ["M9", 173.2, 167.8], ["M9", 173.2, 175.0], ["M9", 173.2, 182.2], ["M9", 180.4, 167.8], ["M9", 180.4, 175.0], ["M9", 180.4, 182.2],
  ["M9", 202.0, 167.8], ["M9", 202.0, 175.0], ["M9", 202.0, 182.2], ["M9", 209.2, 167.8], ["M9", 209.2, 175.0], ["M9", 209.2, 182.2], ["M9", 216.4, 167.8], ["M9", 216.4, 175.0], ["M9", 216.4, 182.2],
  ["M9", 238.0, 167.8], ["M9", 238.0, 175.0], ["M9", 238.0, 182.2], ["M9", 245.2, 167.8], ["M9", 245.2, 175.0], ["M9", 245.2, 182.2], ["M9", 252.4, 167.8], ["M9", 252.4, 175.0], ["M9", 252.4, 182.2],
  ["M9", 274.0, 167.8], ["M9", 274.0, 175.0], ["M9", 274.0, 182.2], ["M9", 281.2, 167.8], ["M9", 281.2, 175.0], ["M9", 281.2, 182.2], ["M9", 288.4, 167.8], ["M9", 288.4, 175.0], ["M9", 288.4, 182.2],
  ["M9", 310.0, 167.8], ["M9", 310.0, 175.0], ["M9", 310.0, 182.2], ["M9", 317.2, 167.8], ["M9", 317.2, 175.0], ["M9", 317.2, 182.2], ["M9", 324.4, 167.8], ["M9", 324.4, 175.0], ["M9", 324.4, 182.2],
  ["M9", 22.0, 217.8], ["M9", 22.0, 225.0], ["M9", 22.0, 232.2], ["M9", 29.2, 217.8], ["M9", 29.2, 225.0], ["M9", 29.2, 232.2], ["M9", 36.4, 217.8], ["M9", 36.4, 225.0], ["M9", 36.4, 232.2],
  ["M9", 58.0, 217.8], ["M9", 58.0, 225.0], ["M9", 58.0, 232.2], ["M9", 65.2, 217.8], ["M9", 65.2, 225.0], ["M9", 65.2, 232.2], ["M9", 72.4, 217.8], ["M9", 72.4, 225.0], ["M9", 72.4, 232.2],
  ["M9", 94.0, 217.8], ["M9", 94.0, 225.0], ["M9", 94.0, 232.2], ["M9", 101.2, 217.8], ["M9", 101.2, 225.0], ["M9", 101.2, 232.2], ["M9", 108.4, 217.8], ["M9", 108.4, 225.0], ["M9", 108.4, 232.2],
  ["M9", 130.0, 217.8], ["M9", 130.0, 225.0], ["M9", 130.0, 232.2], ["M9", 137.2, 217.8], ["M9", 137.2, 225.0], ["M9", 137.2, 232.2], ["M9", 144.4, 217.8], ["M9", 144.4, 225.0], ["M9", 144.4, 232.2],
  ["M9", 166.0, 217.8], ["M9", 166.0, 225.0], ["M9", 166.0, 232.2], ["M9", 173.2, 217.8], ["M9", 173.2, 225.0], ["M9", 173.2, 232.2], ["M9", 180.4, 217.8], ["M9", 180.4, 225.0], ["M9", 180.4, 232.2],
  ["M9", 202.0, 217.8], ["M9", 202.0, 225.0], ["M9", 202.0, 232.2], ["M9", 209.2, 217.8], ["M9", 209.2, 225.0], ["M9", 209.2, 232.2], ["M9", 216.4, 217.8], ["M9", 216.4, 225.0], ["M9", 216.4, 232.2],
  ["M9", 238.0, 217.8], ["M9", 238.0, 225.0], ["M9", 238.0, 232.2], ["M9", 245.2, 217.8], ["M9", 245.2, 225.0], ["M9", 245.2, 232.2], ["M9", 252.4, 217.8], ["M9", 252.4, 225.0], ["M9", 252.4, 232.2],
  ["M9", 274.0, 217.8], ["M9", 274.0, 225.0], ["M9", 274.0, 232.2], ["M9", 281.2, 217.8], ["M9", 281.2, 225.0], ["M9", 281.2, 232.2], ["M9", 288.4, 217.8], ["M9", 288.4, 225.0], ["M9", 288.4, 232.2],
  ["M9", 310.0, 217.8], ["M9", 310.0, 225.0], ["M9", 310.0, 232.2], ["M9", 317.2, 217.8], ["M9", 317.2, 225.0], ["M9", 317.2, 232.2], ["M9", 324.4, 217.8], ["M9", 324.4, 225.0], ["M9", 324.4, 232.2],
  ["M9", 22.0, 267.8], ["M9", 22.0, 275.0], ["M9", 22.0, 282.2], ["M9", 29.2, 267.8], ["M9", 29.2, 275.0], ["M9", 29.2, 282.2], ["M9", 36.4, 267.8], ["M9", 36.4, 275.0], ["M9", 36.4, 282.2],
  ["M9", 58.0, 267.8], ["M9", 58.0, 275.0], ["M9", 58.0, 282.2], ["M9", 65.2, 267.8], ["M9", 65.2, 275.0], ["M9", 65.2, 282.2], ["M9", 72.4, 267.8], ["M9", 72.4, 275.0], ["M9", 72.4, 282.2],
  ["M9", 94.0, 267.8], ["M9", 94.0, 275.0], ["M9", 94.0, 282.2], ["M9", 101.2, 267.8], ["M9", 101.2, 275.0], ["M9", 101.2, 282.2], ["M9", 108.4, 267.8], ["M9", 108.4, 275.0], ["M9", 108.4, 282.2],
  ["M9", 130.0, 267.8], ["M9", 130.0, 275.0], ["M9", 130.0, 282.2], ["M9", 137.2, 267.8], ["M9", 137.2, 275.0], ["M9", 137.2, 282.2], ["M9", 144.4, 267.8], ["M9", 144.4, 275.0], ["M9", 144.4, 282.2],
  ["M9", 166.0, 267.8], ["M9", 166.0, 275.0], ["M9", 166.0, 282.2], ["M9", 173.2, 267.8], ["M9", 173.2, 275.0], ["M9", 173.2, 282.2], ["M9", 180.4, 267.8], ["M9", 180.4, 275.0], ["M9", 180.4, 282.2],
  ["M9", 202.0, 267.8], ["M9", 202.0, 275.0], ["M9", 202.0, 282.2], ["M9", 209.2, 267.8], ["M9", 209.2, 275.0], ["M9", 209.2, 282.2], ["M9", 216.4, 267.8], ["M9", 216.4, 275.0], ["M9", 216.4, 282.2],
  ["M9", 238.0, 267.8], ["M9", 238.0, 275.0], ["M9", 238.0, 282.2], ["M9", 245.2, 267.8], ["M9", 245.2, 275.0], ["M9", 245.2, 282.2], ["M9", 252.4, 267.8], ["M9", 252.4, 275.0], ["M9", 252.4, 282.2],
  ["M9", 274.0, 267.8], ["M9", 274.0, 275.0], ["M9", 274.0, 282.2], ["M9", 281.2, 267.8], ["M9", 281.2, 275.0], ["M9", 281.2, 282.2], ["M9", 288.4, 267.8], ["M9", 288.4, 275.0], ["M9", 288.4, 282.2],
  ["M9", 310.0, 267.8], ["M9", 310.0, 275.0], ["M9", 310.0, 282.2], ["M9", 317.2, 267.8], ["M9", 317.2, 275.0], ["M9", 317.2, 282.2], ["M9", 324.4, 267.8], ["M9", 324.4, 275.0], ["M9", 324.4, 282.2],
  ["M9", 22.0, 317.8], ["M9", 22.0, 325.0], ["M9", 22.0, 332.2], ["M9", 29.2, 317.8], ["M9", 29.2, 325.0], ["M9", 29.2, 332.2], ["M9", 36.4, 317.8], ["M9", 36.4, 325.0], ["M9", 36.4, 332.2],
  ["M9", 58.0, 317.8], ["M9", 58.0, 325.0], ["M9", 58.0, 332.2], ["M9", 65.2, 317.8], ["M9", 65.2, 325.0], ["M9", 65.2, 332.2], ["M9", 72.4, 317.8], ["M9", 72.4, 325.0], ["M9", 72.4, 332.2],
  ["M9", 94.0, 317.8], ["M9", 94.0, 325.0], ["M9", 94.0, 332.2], ["M9", 101.2, 317.8], ["M9", 101.2, 325.0], ["M9", 101.2, 332.2], ["M9", 108.4, 317.8], ["M9", 108.4, 325.0], ["M9", 108.4, 332.2],
  ["M9", 130.0, 317.8], ["M9", 130.0, 325.0], ["M9", 130.0, 332.2], ["M9", 137.2, 317.8], ["M9", 137.2, 325.0], ["M9", 137.2, 332.2], ["M9", 144.4, 317.8], ["M9", 144.4, 325.0], ["M9", 144.4, 332.2],
  ["M9", 166.0, 317.8], ["M9", 166.0, 325.0], ["M9", 166.0, 332.2], ["M9", 173.2, 317.8], ["M9", 173.2, 325.0], ["M9", 173.2, 332.2], ["M9", 180.4, 317.8], ["M9", 180.4, 325.0], ["M9", 180.4, 332.2],
  ["M9", 202.0, 317.8], ["M9", 202.0, 325.0], ["M9", 202.0, 332.2], ["M9", 209.2, 317.8], ["M9", 209.2, 325.0], ["M9", 209.2, 332.2], ["M9", 216.4, 317.8], ["M9", 216.4, 325.0], ["M9", 216.4, 332.2],
  ["M9", 238.0, 317.8], ["M9", 238.0, 325.0], ["M9", 238.0, 332.2], ["M9", 245.2, 317.8], ["M9", 245.2, 325.0], ["M9", 245.2, 332.2], ["M9", 252.4, 317.8], ["M9", 252.4, 325.0], ["M9", 252.4, 332.2],
  ["M9", 274.0, 317.8], ["M9", 274.0, 325.0], ["M9", 274.0, 332.2], ["M9", 281.2, 317.8], ["M9", 281.2, 325.0], ["M9", 281.2, 332.2], ["M9", 288.4, 317.8], ["M9", 288.4, 325.0], ["M9", 288.4, 332.2],
  ["M9", 310.0, 317.8], ["M9", 310.0, 325.0], ["M9", 310.0, 332.2], ["M9", 317.2, 317.8], ["M9", 317.2, 325.0], ["M9", 317.2, 332.2], ["M9", 324.4, 317.8], ["M9", 324.4, 325.0], ["M9", 324.4, 332.2],
  ["M9", 22.0, 367.8], ["M9", 22.0, 375.0], ["M9", 22.0, 382.2], ["M9", 29.2, 367.8], ["M9", 29.2, 375.0], ["M9", 29.2, 382.2], ["M9", 36.4, 367.8], ["M9", 36.4, 375.0], ["M9", 36.4, 382.2],
  ["M9", 58.0, 367.8], ["M9", 58.0, 375.0], ["M9", 58.0, 382.2], ["M9", 65.2, 367.8], ["M9", 65.2, 375.0], ["M9", 65.2, 382.2], ["M9", 72.4, 367.8], ["M9", 72.4, 375.0], ["M9", 72.4, 382.2],
  ["M9", 94.0, 367.8], ["M9", 94.0, 375.0], ["M9", 94.0, 382.2], ["M9", 101.2, 367.8], ["M9", 101.2, 375.0], ["M9", 101.2, 382.2], ["M9", 108.4, 367.8], ["M9", 108.4, 375.0], ["M9", 108.4, 382.2],
  ["M9", 130.0, 367.8], ["M9", 130.0, 375.0], ["M9", 130.0, 382.2], ["M9", 137.2, 367.8], ["M9", 137.2, 375.0], ["M9", 137.2, 382.2], ["M9", 144.4, 367.8], ["M9", 144.4, 375.0], ["M9", 144.4, 382.2],
  ["M9", 166.0, 367.8], ["M9", 166.0, 375.0], ["M9", 166.0, 382.2], ["M9", 173.2, 367.8], ["M9", 173.2, 375.0], ["M9", 173.2, 382.2], ["M9", 180.4, 367.8], ["M9", 180.4, 375.0], ["M9", 180.4, 382.2],
  ["M9", 202.0, 367.8], ["M9", 202.0, 375.0], ["M9", 202.0, 382.2], ["M9", 209.2, 367.8], ["M9", 209.2, 375.0], ["M9", 209.2, 382.2], ["M9", 216.4, 367.8], ["M9", 216.4, 375.0], ["M9", 216.4, 382.2],
  ["M9", 238.0, 367.8], ["M9", 238.0, 375.0], ["M9", 238.0, 382.2], ["M9", 245.2, 367.8], ["M9", 245.2, 375.0], ["M9", 245.2, 382.2], ["M9", 252.4, 367.8], ["M9", 252.4, 375.0], ["M9", 252.4, 382.2],
  ["M9", 274.0, 367.8], ["M9", 274.0, 375.0], ["M9", 274.0, 382.2], ["M9", 281.2, 367.8], ["M9", 281.2, 375.0], ["M9", 281.2, 382.2], ["M9", 288.4, 367.8], ["M9", 288.4, 375.0], ["M9", 288.4, 382.2],
  ["M9", 310.0, 367.8], ["M9", 310.0, 375.0], ["M9", 310.0, 382.2], ["M9", 317.2, 367.8], ["M9", 317.2, 375.0], ["M9", 317.2, 382.2], ["M9", 324.4, 367.8], ["M9", 324.4, 375.0], ["M9", 324.4, 382.2],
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
# The project's own checks of the ECO engine, each on a faulty copy of the
# patched RTL, of a layout or of the bus plan.
[[fault]]
patch = "tests/faults/eco2_operand_row_index.patch"
command = "LANES=4 ECO=2 SIM_THREADS=1 tests/checks/operand_latency/run.sh"
says = "operand latency: FAIL"

[[fault]]
patch = "tests/faults/eco2_no_result_bypass.patch"
command = "LANES=4 ECO=2 SIM_THREADS=1 tests/checks/accumulate_loop/run.sh"
says = "accumulate loop: FAIL"

[[fault]]
patch = "tests/faults/eco2_credit_count_reset.patch"
command = "LANES=4 ECO=2 SIM_THREADS=1 tests/checks/four_state_reset/run.sh"
says = "four-state reset: FAIL"

[[fault]]
name = "tile_spef_cut"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 cut-spef"
command = "make --no-print-directory LANES=4 ECO=2 flat-timing"
says = "flat_timing: the SPEF leaves more than"
needs = ["build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.v", "build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.spef",
         "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.v", "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.spef",
         "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.def"]

[[fault]]
name = "tile_feedthrough"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 feedthrough"
command = "make --no-print-directory LANES=4 ECO=2 flat-timing"
says = "tiles pass a signal from an input to an output"
needs = ["build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.v", "build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.spef",
         "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.v", "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.spef",
         "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.def"]

# The ECO engine's flat run is held to its own bus plan note.
[[fault]]
name = "bus_plan_figure"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 bus-plan"
command = "make --no-print-directory LANES=4 ECO=2 bus-plan-check"
says = "FAIL Segments in func mode (ns): row"
needs = ["build/flat_timing_l4_eco2/inputs/mve_engine.def", "build/flat_timing_l4_eco2/inputs/mve_engine.spef", "build/flat_timing_l4_eco2/inputs/mve_engine.v",
         "build/flat_timing_l4_eco2/inputs/mve_tile.spef", "build/flat_timing_l4_eco2/inputs/mve_tile.v"]

[[fault]]
name = "channel_cell"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 channel-cell"
command = "make --no-print-directory LANES=4 ECO=2 check-channels"
says = "FAIL channels hold nothing but buffers"
needs = ["build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.def"]

[[fault]]
name = "m7_over_tile"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 wire-m7"
command = "make --no-print-directory LANES=4 ECO=2 check-layers"
says = "FAIL no signal wire of the engine on M7 over a tile"
needs = ["build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.def"]

# The engine's chains pass through the ECO tiles, so both routed databases
# are read.
[[fault]]
name = "scan_link_skipped"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 engine-scan-link"
command = "LANES=4 ECO=2 SIM_THREADS=1 tests/checks/scan_shift/run.sh engine"
says = "scan shift engine: FAIL"
needs = ["build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.odb", "build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.odb"]

# The SLVT check reads both levels, so its fault is planted where both exist.
[[fault]]
name = "slvt_share"
build = "make --no-print-directory -f tests/faults/faults.mk LANES=4 ECO=2 slvt"
command = "make --no-print-directory LANES=4 ECO=2 check-slvt"
says = "FAIL mve_tile SLVT at most 25% of cells"
needs = ["build/mve_tile_l4_eco2/results/asap7/mve_tile_l4_eco2/eco/6_final.def", "build/mve_engine_l4_eco2/results/asap7/mve_engine_l4_eco2/eco/6_final.def"]
