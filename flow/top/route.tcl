source flow/top/modes.tcl
read_modes

# detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -or_seed $::env(ROUTE_SEED) -output_drc $::env(STAGE_OUTPUT)_drc.rpt
source flow/common/supplies.tcl

check_antennas -report_file $::env(STAGE_OUTPUT)_antennas.rpt
detailed_route -check_only -output_drc $::env(STAGE_OUTPUT)_drc.rpt

source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
