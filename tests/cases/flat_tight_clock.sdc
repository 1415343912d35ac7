source constraints/mwl_top.sdc

# 680 ps of setup uncertainty on clk leaves 570 ps of its 1250 ps period, which no routed top meets.
set_clock_uncertainty -setup 680 [get_clocks clk]
