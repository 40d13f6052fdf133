source flow/common/open_stage.tcl
source flow/common/checks.tcl
source flow/common/input_buffers.tcl
source flow/partition/port_buffers.tcl

# repair on placement wires
estimate_parasitics -placement
buffer_ports -inputs
repair_design

keep_input_buffers

detailed_placement
source flow/common/supplies.tcl

# checks and reports under the constraints as sign-off reads them
read_sdc $::env(FLOW_SDC)
check_constraints $::env(SPARE_PREFIX)
check_macros
check_placement -verbose
check_supplies {VDD VSS}
check_port_buffers $::env(PORT_BUFFER_CELL) $::env(PORT_REACH)
source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

estimate_parasitics -placement
set report $::env(STAGE_OUTPUT)_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $report
report_design_area >> $report

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save_stage.tcl
