# worst setup and hold of the chip in one mode at one corner, over all paths and over the paths that leave a
# partition by an output pin: flat (CHECK_SESSION flat, scripts/flat_design.tcl) or with the partitions as their
# Liberty views (hierarchical), under the top's hand-off constraints. Written to CHECK_OUT as
# "WORST KIND SETUP HOLD" lines, KIND all or partition_outputs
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
} else {
  error "CHECK_SESSION is '$::env(CHECK_SESSION)', not flat or hierarchical"
}

set outputs {}
foreach pin [get_pins u_partition_*/*] {
  if {[get_property $pin direction] eq "output"} { lappend outputs $pin }
}
if {[llength $outputs] != 4 * 84} { error "[llength $outputs] partition output pins, not [expr {4 * 84}]" }
set through [expr {$::env(CHECK_SESSION) eq "flat" ? "-through" : "-from"}]

proc worst {side args} {
  set paths [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { error "no $side path $args" }
  return [get_property [lindex $paths 0] slack]
}
set out [open $::env(CHECK_OUT).new w]
puts $out [format "WORST all %.4f %.4f" [worst max] [worst min]]
puts $out [format "WORST partition_outputs %.4f %.4f" [worst max $through $outputs] [worst min $through $outputs]]
close $out
file rename -force $::env(CHECK_OUT).new $::env(CHECK_OUT)
puts "boundary timing: $::env(CHECK_SESSION) $::env(CHECK_MODE) $::env(CHECK_CORNER) in $::env(CHECK_OUT)"
