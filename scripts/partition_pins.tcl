# partition pins, flat or through the partition's views as sign-off times them
source scripts/partition_pin_slacks.tcl
if {$::env(CHECK_SESSION) eq "flat"} {
  source scripts/flat_design.tcl
} elseif {$::env(CHECK_SESSION) eq "hierarchical"} {
  foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design tfm_top
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  # the loads that the constraints set count only once the parasitics are read
  read_spef $::env(CHECK_TOP_SPEF)
  puts "design: top $::env(CHECK_TOP_NETLIST) with the partitions' Liberty views, parasitics $::env(CHECK_TOP_SPEF)"
} else {
  error "CHECK_SESSION is '$::env(CHECK_SESSION)', not flat or hierarchical"
}
set channel [open $::env(CHECK_PINS) w]
set count [partition_pin_slacks $channel $::env(CHECK_SESSION)]
close $channel
# worst slack of the session
set channel [open $::env(CHECK_PINS).worst w]
puts $channel [format "WORST %.6f %.6f" [sta::worst_slack -max] [sta::worst_slack -min]]
close $channel
puts "$count partition pins of mode $::env(CHECK_MODE) at $::env(CHECK_CORNER), $::env(CHECK_SESSION), in $::env(CHECK_PINS)"
