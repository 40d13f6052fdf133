# partition pins, flat or through the partition's views as sign-off times them
source scripts/partition_pin_slacks.tcl
if {$::env(CHECK_SESSION) eq "flat"} {
  source scripts/flat_design.tcl
} elseif {$::env(CHECK_SESSION) eq "hierarchical"} {
  source scripts/hierarchical_design.tcl
  puts "design: top $::env(CHECK_TOP_NETLIST) with the partitions' Liberty views, parasitics $::env(CHECK_TOP_SPEF)"
} else {
  error "CHECK_SESSION is '$::env(CHECK_SESSION)', not flat or hierarchical"
}
set channel [open $::env(CHECK_PINS) w]
set count [partition_pin_slacks $channel $::env(CHECK_SESSION)]
close $channel
# worst slack of the session, over all paths and over the paths that leave a partition by an output pin (through
# it in the flat design, from it through the views)
set outputs {}
foreach pin [get_pins u_partition_*/*] {
  if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
}
set through [expr {$::env(CHECK_SESSION) eq "flat" ? "-through" : "-from"}]
proc worst_out {side} {
  set paths [find_timing_paths $::through $::outputs -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { error "no $side path out of the partitions' outputs" }
  return [get_property [lindex $paths 0] slack]
}
set channel [open $::env(CHECK_PINS).worst w]
puts $channel [format "WORST %.6f %.6f" [sta::worst_slack -max] [sta::worst_slack -min]]
puts $channel [format "OUTPUTS %.6f %.6f" [worst_out max] [worst_out min]]
close $channel
puts "$count partition pins of mode $::env(CHECK_MODE) at $::env(CHECK_CORNER), $::env(CHECK_SESSION), in $::env(CHECK_PINS)"
