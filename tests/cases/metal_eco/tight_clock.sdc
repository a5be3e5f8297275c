# Read after sc_top.sdc: the core clock loses 200 ps of its cycle to setup uncertainty
set_clock_uncertainty -setup 200 [get_clocks clk]
