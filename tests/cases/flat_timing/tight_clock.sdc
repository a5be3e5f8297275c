# Read after sc_top.sdc: the core clock loses 400 ps of its cycle to setup uncertainty
set_clock_uncertainty -setup 400 [get_clocks clk]
