# 5.2 ns of source latency on core_clk puts every clock pin past the limit
set_clock_latency -source 5.2 [get_clocks core_clk]
