# func mode against the clock pin: the outside is clocked at the pin, with no budget, so every figure is
# the block's own share of a port path
create_clock -name core_clk -period 10.0 [get_ports clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {test_mode scan_en}]
set_load 0.020 [all_outputs]

# every port but the clock, the reset and the test ports
set test_ports {^(clk|rst_n|test_mode|scan_en|scan_in.*|scan_out.*)$}
set functional_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs] {get_full_name $port}] $test_ports]
set_input_delay 0.0 -clock core_clk [get_ports $functional_inputs]
set functional_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] {get_full_name $port}] $test_ports]
set_output_delay 0.0 -clock core_clk [get_ports $functional_outputs]

set_timing_derate -early 0.95
set_timing_derate -late 1.05
