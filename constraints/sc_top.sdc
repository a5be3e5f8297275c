# sc_top constraints (ps, fF)

# The sign-off modes set sdc_mode to func or shift. The flow leaves it unset
# and gets the functional clocks with scan_en free, so that shift paths and
# gated registers are timed and repaired as well.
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
set request_inputs [get_ports {req_valid req_addr* req_id* req_slot_valid* req_slot_pos*}]
set base_inputs    [get_ports {base_taken* base_conf*}]
set resolve_inputs [get_ports {rslv_valid rslv_id* rslv_flush rslv_mask* rslv_taken* rslv_addr*}]
set core_outputs   [get_ports {pred_taken* pred_invert* pred_conf* req_ready rslv_ready}]
set ring_inputs    [get_ports {ring_in_valid ring_in_write ring_in_ack ring_in_addr* ring_in_data*}]
set ring_outputs   [get_ports {ring_out_valid ring_out_write ring_out_ack ring_out_addr* ring_out_data*}]
set reset_inputs   [get_ports {rst_n ring_rst_n}]

# Chains 0 to 2 and the cluster chains shift on clk, chain 3 on ring_clk
set core_chains {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_scan_in  [get_ports [lmap chain $core_chains { format {scan_in[%d]} $chain }]]
set core_scan_out [get_ports [lmap chain $core_chains { format {scan_out[%d]} $chain }]]
set ring_scan_in  [get_ports {scan_in[3]}]
set ring_scan_out [get_ports {scan_out[3]}]

# Core clock period of the 1.10 GHz grade at SS. Every bound below that
# follows from the cycle (the reset pins and the ring-to-core crossings)
# takes it from here.
set core_period 909

# Clocks
if {$mode eq "shift"} {
    # Both clocks come from the tester at 100 MHz while the chains shift
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
} else {
    create_clock -name clk -period $core_period [get_ports clk]
    create_clock -name ring_clk -period 8000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
    set_propagated_clock [all_clocks]
}

# Test mode and scan enable
if {$mode eq "func"} {
    # Functional mode: resets come through the synchronizers
    set_case_analysis 0 [get_ports test_mode]
    # Functional mode: every scan flop takes D and every clock gate its enable
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: the tester holds test_mode high, so resets come from the pins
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
set typical_only [get_lib_cells {*/fakeram7_256x32 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $typical_only
set_timing_derate -late -cell_delay 1.10 $typical_only

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
if {[info exists ::port_reference_pins]} {
    # Flat timing of the whole hierarchy takes the reference registers of
    # the top's own timing, because the clusters' registers, clocked earlier,
    # would move the mean that the budgets count from.
    set core_edge [list -clock clk -reference_pin [get_pins [dict get $::port_reference_pins clk]]]
    set ring_edge [list -clock ring_clk -reference_pin [get_pins [dict get $::port_reference_pins ring_clk]]]
} else {
    set core_edge [at_mean_arrival clk]
    set ring_edge [at_mean_arrival ring_clk]
}

if {$mode eq "shift"} {
    # Tester budget on every pin that switches in shift
    set tester_inputs [concat $request_inputs $base_inputs $resolve_inputs $core_scan_in [get_ports rst_n]]
    set_input_delay {*}$core_edge -max 3000 $tester_inputs
    set_input_delay {*}$core_edge -min 0 $tester_inputs
    set_output_delay {*}$core_edge -max 3000 [concat $core_outputs $core_scan_out]
    set_output_delay {*}$core_edge -min 0 [concat $core_outputs $core_scan_out]

    set tester_ring_inputs [concat $ring_inputs $ring_scan_in [get_ports ring_rst_n]]
    set_input_delay {*}$ring_edge -max 3000 $tester_ring_inputs
    set_input_delay {*}$ring_edge -min 0 $tester_ring_inputs
    set_output_delay {*}$ring_edge -max 3000 [concat $ring_outputs $ring_scan_out]
    set_output_delay {*}$ring_edge -min 0 [concat $ring_outputs $ring_scan_out]
} else {
    # West edge, core clock
    set_input_delay {*}$core_edge -max 380 $request_inputs
    set_input_delay {*}$core_edge -min 0 $request_inputs
    set_input_delay {*}$core_edge -max 420 $base_inputs
    set_input_delay {*}$core_edge -min 0 $base_inputs
    set_input_delay {*}$core_edge -max 520 $resolve_inputs
    set_input_delay {*}$core_edge -min 0 $resolve_inputs
    set_output_delay {*}$core_edge -max 430 $core_outputs
    set_output_delay {*}$core_edge -min 0 $core_outputs

    # East edge, ring clock
    set_input_delay {*}$ring_edge -max 4000 $ring_inputs
    set_input_delay {*}$ring_edge -min 0 $ring_inputs
    set_output_delay {*}$ring_edge -max 4000 $ring_outputs
    set_output_delay {*}$ring_edge -min 0 $ring_outputs

    # South edge, scan pins. They carry no functional data: with scan_en low
    # no register takes scan_in, and nothing samples scan_out. The tester's
    # budgets apply in shift, so here they take a token 50 ps.
    set_input_delay {*}$core_edge -max 50 $core_scan_in
    set_input_delay {*}$core_edge -min 0 $core_scan_in
    set_output_delay {*}$core_edge -max 50 $core_scan_out
    set_output_delay {*}$core_edge -min 0 $core_scan_out
    set_input_delay {*}$ring_edge -max 50 $ring_scan_in
    set_input_delay {*}$ring_edge -min 0 $ring_scan_in
    set_output_delay {*}$ring_edge -max 50 $ring_scan_out
    set_output_delay {*}$ring_edge -min 0 $ring_scan_out
}

if {$mode eq "flow"} {
    # test_mode is static in function and only selects the reset pins past
    # the synchronizers; its paths are timed in the shift mode of sign-off.
    set_case_analysis 0 [get_ports test_mode]
    # scan_en is timed at the core clock here only so that it gets a buffer
    # tree and the gated registers stay timed. It switches only in the shift
    # mode, whose 10 ns period sign-off checks, so it takes no pin budget.
    set_input_delay {*}$core_edge -max 0 [get_ports scan_en]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
    set_input_delay {*}$ring_edge -max 0 -add_delay [get_ports scan_en]
    set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]
}

# Asynchronous resets
if {$mode ne "shift"} {
    set_input_delay {*}$core_edge 0 [get_ports rst_n]
    set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]
    # rst_n and ring_rst_n are asserted asynchronously and released through
    # two-flop synchronizers in both clocks. One core cycle bounds the pins to
    # every synchronizer and, through their clear, the fall of req_ready and
    # rslv_ready in the cycle in which rst_n falls.
    set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
    # Removal and hold on the reset pins mean nothing, since the release is resynchronized
    set_false_path -hold -from $reset_inputs
} else {
    # In shift, test_mode takes the reset pins past the synchronizers, and the
    # tester holds them steady while it shifts. Only the asynchronous clears
    # (the synchronizers and the ready flops) see a pin edge at no fixed time,
    # so only their removal check is dropped; the reset paths into the logic
    # keep theirs.
    set_false_path -hold -from $reset_inputs -to [get_pins */RESETN]
}

# Core and ring crossings
if {$mode eq "shift"} {
    # The handshakes and the bypassed resets still cross between the domains
    # in shift. Half a shift cycle bounds each path, tester budget included.
    set_max_delay 5000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # Ring to core in shift, the same half shift cycle
    set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # No hold check between the domains, whose trees are not balanced against each other
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
    # No hold check from ring to core, for the same reason
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
} else {
    # The image and the status counters cross over toggle handshakes whose
    # data is held until the synchronized toggle has been seen. Ring to core
    # is bounded by one core cycle, so the held image settles before the
    # synchronizer can raise its load enable.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
    # Core to ring is bounded by half a ring cycle, for the status counters and the toggles
    set_max_delay 4000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
    # The clocks are asynchronous, so there is no hold check from ring to core
    set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
    # Nor from core to ring
    set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
}
