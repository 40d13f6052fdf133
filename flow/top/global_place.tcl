source flow/common/open_stage.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# spare groups
source flow/common/spares.tcl
insert_spares $::env(SPARE_CELLS) $::env(SPARE_TIE) $::env(SPARE_TIE_FANOUT) $::env(SPARE_PITCH_X) $::env(SPARE_PITCH_Y) \
    $::env(SPARE_REACH)
source flow/common/supplies.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) [write_spares $::env(STAGE_OUTPUT)_spares.txt global_place]

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -max

source flow/common/save_stage.tcl
