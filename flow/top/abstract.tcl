source flow/common/libraries.tcl
read_db $::env(STAGE_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
read_spef $::env(STAGE_OUTPUT)_$::env(CORNER).spef

write_timing_model -library_name tfm_top_$::env(CORNER) $::env(STAGE_OUTPUT)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef
}
