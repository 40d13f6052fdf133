source flow/common/open_stage.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max

source flow/common/save_stage.tcl
