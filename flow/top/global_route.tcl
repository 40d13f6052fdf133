source flow/top/modes.tcl
source flow/common/reports.tcl
read_modes

# a diode beside every gate that a partition drives, because the partition's abstract shows the router no
# diffusion on those nets and a long top-level wire would otherwise charge the gate alone
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach partition [$block getInsts] {
    if {[[$partition getMaster] getName] ne "tfm_partition"} continue
    foreach output [$partition getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set net [$output getNet]
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getInst] isBlock]} continue
            set gate [$load getInst]
            set diode [odb::dbInst_create $block $diode_master "[$gate getName]_[[$load getMTerm] getName]_diode"]
            [$diode findITerm A] connect $net
            $diode setLocation {*}[$gate getLocation]
            $diode setPlacementStatus PLACED
            incr diodes
        }
    }
}
puts "partition load diodes: $diodes"
detailed_placement
source flow/common/supplies.tcl

# layer capacity, scarcest low where the cell pins crowd
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 $::env(ADJUST_METAL2)
set_global_routing_layer_adjustment Metal3 $::env(ADJUST_METAL3)
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) $::env(ADJUST_UPPER)
global_route -congestion_report_file $::env(STAGE_OUTPUT)_congestion.rpt

# repair on global routes
estimate_parasitics -global_routing
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# test_mode and scan_en are constant in every mode, so the repairs above take the nets behind their port nets
# as constants and leave their edges alone, while sign-off holds those nets to their slew limits too. they are
# repaired once more with the two controls free, as the partition's stages time them
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
read_modes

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
report_modes $::env(STAGE_OUTPUT)_timing.txt
report_wire_length -global_route -summary > $::env(STAGE_OUTPUT)_wires.txt

source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
