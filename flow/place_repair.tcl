# Setup repair on the legal placement, ideal clocks
# The stock place stage only repairs slew and load, so the deep adder and
# table paths are repaired here, before the tree is built on them.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
