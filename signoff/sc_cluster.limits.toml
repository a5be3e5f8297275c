# sc_cluster: the table cluster partition, placed four times in sc_top
kind = "block"
kit = "asap7"

# Planned size is 60,000 instances; the ceiling is twice that.
cells = 120000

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
