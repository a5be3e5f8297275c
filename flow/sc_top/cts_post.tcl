# After the clock tree of the top
source [file join [file dirname [file dirname [file normalize [info script]]]] dont_use.tcl]
source [file join [file dirname [file dirname [file normalize [info script]]]] cts_post.tcl]

# Holds from the reset pins
# The flow SDC cuts hold from rst_n and ring_rst_n, as the functional mode
# does. The shift mode takes them from the tester and times their hold into
# the logic, so holds are repaired once more with its constraints.
set ::sdc_mode shift
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper -hold
unset ::sdc_mode
read_sdc $::env(FLOW_SDC)
detailed_placement
estimate_parasitics -placement
check_placement -verbose
