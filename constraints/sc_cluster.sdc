# sc_cluster constraints (ps, fF)

# The sign-off modes set sdc_mode to func or shift. The flow leaves it unset
# and gets the functional clock with scan_en and test_mode free, so that
# shift paths and gated registers are timed and repaired as well.
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(sdc_mode)]} {
    set mode $::env(sdc_mode)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "unknown sdc_mode '$mode'"
}

# The flow reads this file again with ::clock_tree_built set after the tree
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# Port groups
set group_a_inputs [get_ports {rst_n a_op* a_row* a_sel* a_widx* a_ghist* a_enable* a_taken* a_train* a_local*}]
set group_l_inputs [get_ports {l_local*}]
set sum_outputs    [get_ports {partial*}]
set test_inputs    [get_ports {test_mode scan_en}]
set scan_inputs    [get_ports {scan_in*}]
set scan_outputs   [get_ports {scan_out*}]

# Core clock period of the 1.10 GHz grade at SS. Every bound below that
# follows from the cycle takes it from here.
set core_period 909

# Clock
if {$mode eq "shift"} {
    # The tester shifts at 100 MHz
    create_clock -name clk -period 10000 [get_ports clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode and scan enable
if {$mode eq "func"} {
    # Functional mode: the top holds test_mode low
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop takes D and every clock gate its enable
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: the tester holds test_mode high
    set_case_analysis 1 [get_ports test_mode]
    # Shift mode: every scan flop takes SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
# Timing views are written with ::sdc_views set, because a driver on the
# clock port would count into every arc of the view.
if {[info exists ::sdc_views] && $::sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
} else {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The fakeram macros have a typical view only, so they take 10% each way.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

if {$mode eq "shift"} {
    # In shift the top passes the tester's 3 ns straight on to the cluster's
    # pins, and its wiring down the band takes up to another 1 ns.
    set shift_inputs [concat $group_a_inputs $group_l_inputs $scan_inputs]
    set shift_outputs [concat $sum_outputs $scan_outputs]
    set_input_delay {*}$core_edge -max 4000 $shift_inputs
    set_input_delay {*}$core_edge -min 0 $shift_inputs
    set_output_delay {*}$core_edge -max 4000 $shift_outputs
    set_output_delay {*}$core_edge -min 0 $shift_outputs
} else {
    # The top drives every input from a flop and captures every output in a
    # flop, with a whole cycle between them. The period less 30 ps of setup
    # uncertainty leaves 879 ps at 909 ps. The top's launch flop takes about
    # 50 ps and its repeated wires from the band to the farthest cluster
    # about 430 ps, so inputs arrive at 480 ps and the cluster keeps 399 ps
    # for its pin buffer, hold buffers and the setup of its pin flops.
    # Outputs are the mirror image: 399 ps for the cluster's flop and output
    # buffer, 480 ps for the wires back to the band and the top's capture
    # flop.
    set_input_delay {*}$core_edge -max 480 [concat $group_a_inputs $group_l_inputs]
    set_input_delay {*}$core_edge -min 0 [concat $group_a_inputs $group_l_inputs]
    set_output_delay {*}$core_edge -max 480 $sum_outputs
    set_output_delay {*}$core_edge -min 0 $sum_outputs

    # Scan pins come straight from the top's south pins, at the same budget
    set_input_delay {*}$core_edge -max 480 $scan_inputs
    set_input_delay {*}$core_edge -min 0 $scan_inputs
    set_output_delay {*}$core_edge -max 480 $scan_outputs
    set_output_delay {*}$core_edge -min 0 $scan_outputs
}

if {$mode eq "flow"} {
    # scan_en gets the group A budget, which gives it a buffer tree
    set_input_delay {*}$core_edge -max 480 $test_inputs
    set_input_delay {*}$core_edge -min 0 $test_inputs
}
