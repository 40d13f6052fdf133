source /opt/signoff/sdc.tcl

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port electrical, from the boundary budget
source constraints/budget/tfm_partition_boundary.sdc
foreach {ports patterns} [list [all_inputs] $boundary_inputs [all_outputs] $boundary_outputs] {
  set count 0
  foreach pattern $patterns {
    incr count [llength [get_ports $pattern]]
  }
  if {$count != [llength $ports]} {
    error "the boundary budget gives [llength $ports] ports $count drivers or loads"
  }
}

# every port is registered inside, so the top keeps 65% of the period on each side
set outside [at_mean_arrival $port_clock]
set period [get_property [get_clocks $port_clock] period]
set input_budget [expr {0.65 * $period}]
set output_budget [expr {0.65 * $period}]

# the top's tree drives clk early by this block's own insertion delay, so the top's flops and these are balanced.
# The lead is the 0.1 ns margin alone (doc/clocking.rst, Boundary hold, which gives the arrivals and the flat
# checks that judge it). The reset keeps its own budget
set input_hold_lead 0.1

# reset from the top's retiming register
set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# echo capture
set_input_delay {*}$outside -max $input_budget [get_ports {echo_data[*] echo_valid}]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports {echo_data[*] echo_valid}]

# transmit delay broadcast
set_output_delay {*}$outside -max $output_budget [get_ports {tx_delay_out_data[*] tx_delay_out_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {tx_delay_out_data[*] tx_delay_out_valid}]
set_input_delay {*}$outside -max $input_budget [get_ports {tx_delay_in_data[*] tx_delay_in_valid}]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports {tx_delay_in_data[*] tx_delay_in_valid}]

# partial sums
set_output_delay {*}$outside -max $output_budget [get_ports {partial_sum[*] partial_valid}]
set_output_delay {*}$outside -min 0.0 [get_ports {partial_sum[*] partial_valid}]

# commands and status
set_input_delay {*}$outside -max $input_budget [get_ports {ctrl_valid ctrl_op[*] ctrl_element[*]}]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports {ctrl_valid ctrl_op[*] ctrl_element[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {ctrl_solve_busy ctrl_solve_issued ctrl_sum_busy ctrl_sum_released}]
set_output_delay {*}$outside -min 0.0 [get_ports {ctrl_solve_busy ctrl_solve_issued ctrl_sum_busy ctrl_sum_released}]

# configuration access
set_input_delay {*}$outside -max $input_budget [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports {cfg_valid cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {cfg_rdata[*] cfg_rvalid}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_rdata[*] cfg_rvalid}]

# memory bist
set_input_delay {*}$outside -max $input_budget [get_ports {bist_enable bist_write bist_read bist_addr[*] bist_background bist_clear}]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports {bist_enable bist_write bist_read bist_addr[*] bist_background bist_clear}]
set_output_delay {*}$outside -max $output_budget [get_ports {bist_fail[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {bist_fail[*]}]

# test controls and chains
set_input_delay {*}$outside -max $input_budget [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -min [expr {-$input_hold_lead}] [get_ports {test_mode scan_en scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
