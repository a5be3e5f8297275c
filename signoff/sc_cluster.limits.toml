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

# Core clock of the 1.10 GHz speed grade at SS: 909 ps (1.05 GHz, 952 ps,
# was the base grade's through release 2.0). A layout that closes here closes
# at 952 ps too, with the same uncertainty and derates.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of the partition at the specification's 62% utilization. Release 1.2
# counts the free area as the core less the union of the SRAMs' halos and the
# hard blockages: 2,828.8 um2 of cells over 5,387 um2 free, 52.5%, in a
# 19,696 um2 outline whose SRAMs and halos block 14,309 um2. 62% of the same
# cells needs 4,563 um2 free, an outline of about 18,870 um2.
[[goal]]
figure = "die_area_um2"
max = 18900.0
