create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name host_clk -period 40.0 [get_ports host_clk]
set_clock_uncertainty -setup 1.20 [get_clocks host_clk]
set_clock_uncertainty -hold 0.05 [get_clocks host_clk]

# the clock muxes pass core_clk and host_clk in functional mode
set_case_analysis 0 [get_ports test_mode]
# every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]
# the tester holds the scan clocks low in functional mode
set_case_analysis 0 [get_ports {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}]

# the timing views leave out the driver, which their user times on its own side
if {![info exists ::env(TIMING_VIEW)]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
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

# echo stream
set core_outside [at_mean_arrival core_clk]
set echo_inputs [get_ports {echo_tdata[*] echo_tvalid echo_tlast}]
set_input_delay {*}$core_outside -max 5.0 $echo_inputs
set_input_delay {*}$core_outside -min [expr {-$port_hold_lead}] $echo_inputs
set_output_delay {*}$core_outside -max 5.0 [get_ports echo_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports echo_tready]

# image stream
set_input_delay {*}$core_outside -max 4.0 [get_ports image_tready]
set_input_delay {*}$core_outside -min [expr {-$port_hold_lead}] [get_ports image_tready]
set image_outputs [get_ports {image_tdata[*] image_tvalid image_tlast}]
set_output_delay {*}$core_outside -max 4.0 $image_outputs
set_output_delay {*}$core_outside -min 0.0 $image_outputs

# test controls and chains, which carry data only in test mode
set_input_delay {*}$core_outside -max 2.0 [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$core_outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# register port
set host_outside [at_mean_arrival host_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$host_outside -max 16.0 $reg_inputs
set_input_delay {*}$host_outside -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$host_outside -max 16.0 $reg_outputs
set_output_delay {*}$host_outside -min 0.0 $reg_outputs

# the request and acknowledge cross through two-flop synchronizers, and the address, write data and read data
# they qualify stay stable for at least two cycles of the receiving clock, so one core period bounds every crossing
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks core_clk]
# hold does not apply between asynchronous clocks
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks core_clk]
# same bound for the return direction (acknowledge and read data)
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks host_clk]
# hold does not apply between asynchronous clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks host_clk]

# resets
set_input_delay {*}$core_outside 0.0 [get_ports core_rst_n]
set_input_delay {*}$host_outside 0.0 [get_ports host_rst_n]
# resets assert asynchronously and reach only their synchronizers and the partitions' reset registers in this
# mode, so a wire bound replaces the recovery check
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {core_rst_n host_rst_n}]
# the synchronizers take care of release, so no hold check applies to the raw resets
set_false_path -hold -from [get_ports {core_rst_n host_rst_n}]
