# sc_top: the whole corrector, outlines A and B
kind = "block"
kit = "asap7"

# The specification's planned size of the top's own logic at 80 perceptron
# inputs is 47,500 instances, corrected from the first estimate of 35,000 by
# the first synthesis. This setting is twice the plan; sign-off lets the
# synthesized netlist reach 1.5 times the setting.
cells = 95000

[limits]
# 2.5% per rail in all, of which the top takes 1.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x32 = 0.8
macro_mw.fakeram7_64x256 = 2.0

# Clocks
# Core clock of the 1.10 GHz speed grade at SS: 909 ps (1.05 GHz, 952 ps,
# was the base grade's through release 2.0). A layout that closes here closes
# at 952 ps too, with the same uncertainty and derates.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# West edge, core clock. The budgets stay in picoseconds at the 1.10 GHz grade,
# so each leaves the block less time than at 952 ps.
[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.380]

[[timing.port]]
name = ["base_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["rslv_*"]
modes = ["func"]
input_ns = [0.0, 0.520]

[[timing.port]]
name = ["pred_*", "req_ready", "rslv_ready"]
modes = ["func"]
output_ns = [0.0, 0.430]

# East edge, ring clock
[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.0]

# Scan shift, tester budget
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload: one block a cycle less two cycles for each writing update
[[goal]]
figure = "bench_throughput_pct"
min = 100.0

# Outline A with four clusters at 62% utilization: release 1.2's 256.284 x
# 462.336 um, narrower by the 7.5 um that the cluster's outline gives up at its
# release 1.2 height. It bounds outline B as well, which is narrower by the
# east strip.
[[goal]]
figure = "die_area_um2"
max = 115100.0
