# one mode's constraints (HANDOFF_SDC: its files in order) as timed, against the routed tree at every corner, so that each port budget
# takes the reference register that sign-off takes
foreach corner {slow typ fast} {
    foreach lib $::env(FLOW_LIBS_$corner) {
        read_liberty $lib
    }
}
read_db $::env(STAGE_INPUT).odb
source $::env(FLOW_RC)
set ::clock_tree_built 1
set mode $::env(HANDOFF_MODE)
foreach sdc $::env(HANDOFF_SDC) { read_sdc -mode $mode $sdc }
foreach corner {slow typ fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $::env(FLOW_LIBS_$corner)
    read_spef -corner ${mode}_$corner $::env(HANDOFF_SPEF_STEM)_$corner.spef
}
foreach sdc $::env(HANDOFF_SDC) { read_sdc -mode $mode $sdc }
write_sdc -mode $mode $::env(HANDOFF_STEM)_$mode.sdc

# netlist with the supply pins of every cell and macro
if {$mode eq "func"} {
    write_verilog -include_pwr_gnd $::env(HANDOFF_STEM)_supplies.v
}
