set ::clock_tree_built 1
source flow/common/open_corners.tcl

# detailed route
set_routing_layers -signal Metal2-Metal5
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -or_seed $::env(ROUTE_SEED) \
  -output_drc $::env(STAGE_OUTPUT)_drc.rpt

# timing repair on the routed wires
source $::env(ROUTED_REPAIR_HOOK)
source flow/common/supplies.tcl
check_antennas -report_file $::env(STAGE_OUTPUT)_antennas.rpt
detailed_route -check_only -output_drc $::env(STAGE_OUTPUT)_drc.rpt

source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
