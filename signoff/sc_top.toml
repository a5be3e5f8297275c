include = ["signoff/sc_top.limits.toml", "signoff/sc_top.outline_$outline.toml"]
design = "designs/sc_top.json"
name = "sc_top-$outline"

# Outline A is the base floorplan, outline B the one without the east strip
[vars]
outline = "a"

[[mode]]
name = "func"
sdc = ["constraints/sc_top.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sc_top.sdc"]
vars = { sdc_mode = "shift" }

# Scan pins in functional mode carry no data (scan_en is low and nothing
# samples scan_out), so they take a token 50 ps; the tester's budget applies
# in shift.
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.050]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.050]

# Hardened cluster and the memories
[[macro]]
name = "sc_cluster"
lef = "build/cluster/sc_cluster.lef"
gds = "build/cluster/orfs/results/asap7/sc_cluster/base/6_final.gds"
lib = { slow = "build/cluster/sc_cluster_slow.lib", typical = "build/cluster/sc_cluster_typical.lib", fast = "build/cluster/sc_cluster_fast.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

# Resets and the ring crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset pin reaches only the asynchronous clears of its two-flop reset synchronizers (u_core_reset, u_ready_reset and u_core_reset_ring for rst_n; u_ring_reset and u_ring_reset_core for ring_rst_n), which release after two edges of their clock; what their outputs reach when a pin falls between edges is checked by make check-reset-cones"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode takes the reset pins past the synchronizers, and the tester holds them steady while it shifts"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.image_req", "u_ring_link.image_ack", "u_ring_link.status_req", "u_ring.status_ack"]
reason = "the toggles of the image and status handshakes, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.image_data", "u_ring_link.status_data"]
reason = "held until the other side's acknowledge toggles, and loaded only on a change of the synchronized request toggle"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[files]
synth = "build/top_$outline/synth.v"
def = "build/top_$outline/final.def"
gds = "build/top_$outline/orfs/results/asap7/sc_top/base/6_final.gds"
