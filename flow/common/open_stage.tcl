source flow/common/libraries.tcl
read_db $::env(STAGE_INPUT).odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_dont_use $::env(FLOW_DONT_USE)

# the flow times the test controls free, so that shift paths are repaired as well
unset_case_analysis [get_ports {test_mode scan_en}]
