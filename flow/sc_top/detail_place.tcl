# Ahead of detailed placement of sc_top
source [file join [file dirname [file dirname [file normalize [info script]]]] dont_use.tcl]
source [file join [file dirname [info script]] tie_nets.tcl]

# Nets behind test_mode
# Case analysis holds test_mode, so the timer gives the nets behind it no
# slew and repair passes them by. One ran 180 um from an INVx1 to the reset
# bypasses at 400 ps against 320. They are repaired with the case lifted.
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design_helper
set_case_analysis 0 [get_ports test_mode]
