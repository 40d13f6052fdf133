set ::clock_tree_built 1
source flow/common/open_corners.tcl
source flow/common/antennas.tcl
source flow/common/reports.tcl

# input diodes
set diodes [protect_inputs sg13g2_antennanp]
puts "input diodes: $diodes"
detailed_placement
source flow/common/supplies.tcl

# layer capacity, scarcest low where the cell pins crowd
set_routing_layers -signal Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-Metal5 $::env(ADJUST_UPPER)
global_route -congestion_report_file $::env(STAGE_OUTPUT)_congestion.rpt

# repair on global routes, with capacitance in hand for the detours that detailed routing adds
estimate_parasitics -global_routing
repair_design -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
source flow/common/supplies.tcl
global_route -congestion_report_file $::env(STAGE_OUTPUT)_congestion.rpt

# antennas
repair_antennas sg13g2_antennanp -ratio_margin $::env(ANTENNA_MARGIN)
detailed_placement
source flow/common/supplies.tcl
check_placement -verbose
global_route -congestion_report_file $::env(STAGE_OUTPUT)_congestion.rpt

estimate_parasitics -global_routing
report_stage_timing $::env(STAGE_OUTPUT)_timing.txt
report_wire_length -global_route -summary > $::env(STAGE_OUTPUT)_wires.txt

source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
