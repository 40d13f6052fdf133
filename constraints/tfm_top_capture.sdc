create_clock -name scan_clk_top -period 40.0 -waveform {0.0 20.0} [get_ports scan_clk_top]
set_clock_uncertainty -setup 1.20 [get_clocks scan_clk_top]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk_top]

# the clock muxes pass the scan clocks and the resets bypass their synchronizers in test mode
set_case_analysis 1 [get_ports test_mode]
# capture, in which every scan flop takes its functional input and every group runs on scan_clk_top
set_case_analysis 0 [get_ports scan_en]

# the tester holds the functional clocks and the partition scan clocks low in this mode
set_case_analysis 0 [get_ports {scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3 core_clk host_clk}]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl

# the layout flow repairs input hold against a reference PORT_HOLD_LEAD ns before this block's own mean clock
# arrival, because in the flat chip the partitions' flops, which come earlier at the fast corner, set the mean that
# these budgets count from; sign-off and the hand-off read the budgets without the lead
set port_hold_lead [expr {[info exists ::env(PORT_HOLD_LEAD)] ? $::env(PORT_HOLD_LEAD) : 0.0}]

# scan chains, data launched on the falling edge at the tester
set top_outside [at_mean_arrival scan_clk_top]
set_input_delay {*}$top_outside -clock_fall -max 2.0 [get_ports {scan_in[*]}]
set_input_delay {*}$top_outside -clock_fall -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$top_outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$top_outside -min 0.0 [get_ports {scan_out[*]}]

# functional ports, held by the tester against group 0
set data_inputs [get_ports {echo_tdata[*] echo_tvalid echo_tlast image_tready reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$top_outside -max 10.0 $data_inputs
set_input_delay {*}$top_outside -min [expr {-$port_hold_lead}] $data_inputs
set data_outputs [get_ports {echo_tready image_tdata[*] image_tvalid image_tlast reg_ack reg_rdata[*]}]
set_output_delay {*}$top_outside -max 10.0 $data_outputs
set_output_delay {*}$top_outside -min 0.0 $data_outputs

# resets
set_input_delay {*}$top_outside 0.0 [get_ports {core_rst_n host_rst_n}]
# core_rst_n drives every reset pin straight in test mode and host_rst_n reaches only its synchronizers,
# so assertion is bounded as a wire
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# the tester releases the resets at least one scan period before the capture pulse
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
