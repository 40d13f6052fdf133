source flow/common/libraries.tcl
read_db $::env(STAGE_INPUT).odb

source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# rails joined straight to TopMetal1 straps, which are also the block's supply pins. The straps run
# to the outline, north and south, where the top's straps meet them end to end
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $::env(STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the memories' supply pins run north on Metal4, so Metal5 straps cross them
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_*} -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 15.12 -offset 5.04
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen

source flow/common/checks.tcl
check_supplies {VDD VSS}

source flow/common/save_stage.tcl
