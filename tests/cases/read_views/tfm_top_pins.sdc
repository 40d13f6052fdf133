# func mode against the clock pins: the outside is clocked at the pin, with no budget, so every figure is
# the block's own share of a port path
create_clock -name core_clk -period 10.0 [get_ports core_clk]
create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group core_clk -group host_clk
set_case_analysis 0 [get_ports {test_mode scan_en scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]
set_load 0.020 [all_outputs]

set core_inputs [get_ports {echo_tdata[*] echo_tvalid echo_tlast image_tready}]
set core_outputs [get_ports {echo_tready image_tdata[*] image_tvalid image_tlast}]
set_input_delay 0.0 -clock core_clk $core_inputs
set_output_delay 0.0 -clock core_clk $core_outputs
set host_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set host_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay 0.0 -clock host_clk $host_inputs
set_output_delay 0.0 -clock host_clk $host_outputs

set_timing_derate -early 0.95
set_timing_derate -late 1.05
