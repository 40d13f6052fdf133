# a setup uncertainty of 7 ns on core_clk, which leaves less than 3 ns for the partitions' longest paths
set_clock_uncertainty -setup 7.0 [get_clocks core_clk]
