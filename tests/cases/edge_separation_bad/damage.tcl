# group 2 reaches its flops 3 ns late, 5 ns before group 3
set_clock_latency -source 3.0 [get_clocks scan_clk_p1]
