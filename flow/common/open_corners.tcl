define_corners slow fast
foreach lib $::env(FLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FLOW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(STAGE_INPUT).odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
set_dont_use $::env(FLOW_DONT_USE)

# the flow times the test controls free, so that shift paths are repaired as well
unset_case_analysis [get_ports {test_mode scan_en}]
