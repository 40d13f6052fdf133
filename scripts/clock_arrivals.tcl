source scripts/flat_design.tcl

# latest arrival at every flop's clock pin, by level: the top's own flops and each partition's, for each clock.
# The top's flops are timed against the partitions' through the views' insertion delay, so the two groups show
# how well the top's tree is balanced at this corner
set groups {}
set spare_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
  if {[is_spare_pin $name]} {
    incr spare_pins
    continue
  }
  set level [expr {[regexp {^(u_partition_[0-3])/} $name -> partition] ? $partition : "top"}]
  foreach clock [names [get_property $pin clocks]] {
    dict lappend groups "$clock $level" [get_property $pin arrival_max_rise]
  }
}

# the top's flops that launch into a partition's data inputs, whose earliest arrival sets the partitions' input
# hold lead
foreach register [all_registers -edge_triggered] {
  set is_register([get_full_name $register]) 1
}
set launchers {}
foreach pin [get_pins -of_objects [get_cells u_partition_*] -filter "direction==input"] {
  if {[string match */clk [get_full_name $pin]]} continue
  regexp {^(u_partition_[0-3])/} [get_full_name $pin] -> partition
  foreach start [get_fanin -to $pin -flat -startpoints_only -only_cells] {
    if {[info exists is_register([get_full_name $start])]} {
      dict set launchers [get_full_name $start] $partition 1
    }
  }
}
dict for {name partitions} $launchers {
  foreach clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
    set arrival [get_property $clock_pin arrival_max_rise]
    foreach clock [names [get_property $clock_pin clocks]] {
      dict lappend groups "$clock launching" $arrival
      foreach partition [dict keys $partitions] {
        dict lappend groups "$clock launching_$partition" $arrival
      }
    }
  }
}

puts "$spare_pins spare flop clock pins left out"
set failed 0
foreach level {top launching launching_u_partition_0 launching_u_partition_1 launching_u_partition_2
    launching_u_partition_3 u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
  set found 0
  foreach key [lsort [dict keys $groups "* $level"]] {
    set arrivals [lsort -real [dict get $groups $key]]
    set total 0.0
    foreach arrival $arrivals {
      set total [expr {$total + $arrival}]
    }
    puts [format "arrival %-28s %6d flops  earliest %.3f  mean %.3f  latest %.3f ns" $key [llength $arrivals] \
      [lindex $arrivals 0] [expr {$total / [llength $arrivals]}] [lindex $arrivals end]]
    incr found
  }
  if {!$found} {
    puts "FAIL clock arrivals: no clocked flop in $level"
    incr failed
  }
}
exit [expr {$failed ? 1 : 0}]
