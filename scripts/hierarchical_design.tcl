# the routed top with the partitions as their Liberty views: CHECK_LIBS (the partition's view of the corner among
# them), CHECK_TOP_NETLIST, CHECK_SDC and CHECK_TOP_SPEF, read in the order that counts the constraints' loads
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
link_design tfm_top
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
# the loads that the constraints set count only once the parasitics are read
read_spef $::env(CHECK_TOP_SPEF)
