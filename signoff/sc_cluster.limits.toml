# sc_cluster: the table cluster partition, placed four times in sc_top
kind = "block"
kit = "asap7"

# The specification's planned size at 80 perceptron inputs is 19,000
# instances, corrected from the first estimate of 60,000 by the first
# synthesis. This setting is twice the plan; sign-off lets the synthesized
# netlist reach 1.5 times the setting.
cells = 38000

[limits]
# 2.5% per rail in all, of which the partition takes 1.0%
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x256 = 2.0

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the partition, frozen with the RTL at 80 inputs: 186.516 x 105.6 um
[[goal]]
figure = "die_area_um2"
max = 19700.0
