source flow/common/open_stage.tcl
source flow/common/checks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# repair on placement wires, which also builds the scan enable and reset trees
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
source flow/common/supplies.tcl

# slow corner with the test controls free, as the flow repairs it
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUTPUT)_setup.rpt
report_worst_slack -max
report_tns

# checks and reports under the constraints as sign-off reads them
read_sdc $::env(FLOW_SDC)
check_constraints $::env(SPARE_PREFIX)
check_macros
check_placement -verbose
check_supplies {VDD VSS}
source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

set report $::env(STAGE_OUTPUT)_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $report
report_design_area >> $report

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save_stage.tcl
