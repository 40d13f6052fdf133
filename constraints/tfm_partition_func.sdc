create_clock -name core_clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# functional mode, so the test clock and reset paths are off
set_case_analysis 0 [get_ports test_mode]
# scan flops take their functional data input
set_case_analysis 0 [get_ports scan_en]

set port_clock core_clk
source constraints/tfm_partition_common.sdc
