foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_TOP_NETLIST)
read_verilog $::env(CHECK_PARTITION_NETLIST)
link_design tfm_top

proc names {objects} {
  lmap object $objects { get_full_name $object }
}

# spare flops, named by their prefix at either level, have their clock pins tied low
proc is_spare_pin {name} {
  string match "$::env(SPARE_PREFIX)*" [lindex [split $name /] end-1]
}

set partitions [lsort [names [get_cells u_partition_*]]]
if {$partitions ne {u_partition_0 u_partition_1 u_partition_2 u_partition_3}} {
  error "the top holds partitions {$partitions}, not u_partition_0 to u_partition_3"
}

# each level's parasitics, the partition's once for every instance
proc read_parasitics {} {
  read_spef $::env(CHECK_TOP_SPEF)
  foreach partition $::partitions {
    read_spef -path $partition $::env(CHECK_PARTITION_SPEF)
  }
}

read_parasitics

if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$::env(CHECK_CLOCKS) eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# the loads that the constraints set count only once the parasitics are read again
read_parasitics

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "damaging the constraints by $::env(DAMAGE)"
  source $::env(DAMAGE)
}

puts "design: [llength [get_cells -hierarchical *]] instances, top $::env(CHECK_TOP_NETLIST),\
  partition $::env(CHECK_PARTITION_NETLIST)"
puts "mode $::env(CHECK_MODE), corner $::env(CHECK_CORNER), $::env(CHECK_CLOCKS) clocks"
proc source_of {spef} {
  expr {[string match *_estimated.spef $spef] ? "$spef, estimated from placement" : $spef}
}
puts "parasitics: top [source_of $::env(CHECK_TOP_SPEF)], each partition [source_of $::env(CHECK_PARTITION_SPEF)]"
