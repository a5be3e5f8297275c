include = "signoff/sc_cluster.limits.toml"
design = "designs/sc_cluster.json"

[[mode]]
name = "func"
sdc = ["constraints/sc_cluster.sdc"]
vars = { sdc_mode = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/sc_cluster.sdc"]
vars = { sdc_mode = "shift" }

# Port budgets, derived in the cluster's constraints: the top launches every
# input from a flop and captures every output in a flop, and the wires of the
# band take 430 ps of the cycle.
[[timing.port]]
name = ["rst_n", "a_*", "l_local"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["partial"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.480]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.480]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

# The top's memory, for the bench that tests the cluster in place
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the cluster's reset comes synchronized from the top, which also makes the test-mode bypass, so the pin only keeps the cluster's ports alike with the top's test ports"

[files]
synth = "build/cluster/synth.v"
def = "build/cluster/final.def"
gds = "build/cluster/orfs/results/asap7/sc_cluster/base/6_final.gds"

# Outline of release 2.0: 62% of the free area at the cells of release 1.2
[[goal]]
figure = "die_width_um"
max = 178.956

[[goal]]
figure = "die_height_um"
max = 105.6
