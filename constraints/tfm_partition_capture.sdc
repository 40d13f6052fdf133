create_clock -name scan_clk -period 40.0 -waveform {0.0 20.0} [get_ports clk]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test mode selects the scan clock and the direct reset in the top
set_case_analysis 1 [get_ports test_mode]
# capture, so every scan flop takes its functional data input
set_case_analysis 0 [get_ports scan_en]

set port_clock scan_clk
source constraints/tfm_partition_common.sdc
