# Setup repair on the legal placement, ideal clocks
# The stock place stage only repairs slew and load, so the deep adder and
# table paths are repaired here, before the tree is built on them. Its
# detail-place step sets no dont-use cells of its own.
source [file join [file dirname [info script]] dont_use.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns
