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
[power]
workload = "test=workload"
