# a setup uncertainty of 7 ns on core_clk, which leaves 3 ns for the longest paths of either level
set_clock_uncertainty -setup 7.0 [get_clocks core_clk]
