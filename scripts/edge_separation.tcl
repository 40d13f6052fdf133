source scripts/flat_design.tcl

set limit $::env(SEPARATION_LIMIT)
set period [get_property [get_clocks scan_clk_top] period]
set group_clocks {scan_clk_top scan_clk_p0 scan_clk_p1 scan_clk_p2 scan_clk_p3}

# group 0 is the top with its host side, group N + 1 is u_partition_N
# spare flops are counted apart
set failed 0
set spare_pins 0
foreach group {0 1 2 3 4} {
  set earliest_edge($group) {}
  set latest_edge($group) {}
  set flop_count($group) 0
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match */A_CLK $name] || [string match */A_BIST_CLK $name]} continue
  if {[is_spare_pin $name]} {
    incr spare_pins
    continue
  }
  if {[regexp {^u_partition_(\d)/} $name -> partition]} {
    set group [expr {$partition + 1}]
  } else {
    set group 0
  }
  set clocks [names [get_property $pin clocks]]
  if {$clocks ne [lindex $group_clocks $group]} {
    if {$failed < 10} {
      puts "$name in group $group is clocked by {$clocks}"
    }
    incr failed
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$earliest_edge($group) eq {} || $early < [lindex $earliest_edge($group) 0]} {
    set earliest_edge($group) [list $early $name]
  }
  if {$latest_edge($group) eq {} || $late > [lindex $latest_edge($group) 0]} {
    set latest_edge($group) [list $late $name]
  }
  incr flop_count($group)
}

puts "$spare_pins spare flop clock pins left out"
foreach group {0 1 2 3 4} {
  if {!$flop_count($group)} {
    puts "group $group has no flop"
    incr failed
    continue
  }
  puts [format "group %d (%s): %d flops, earliest edge %.3f ns at %s, latest %.3f ns at %s" \
    $group [lindex $group_clocks $group] $flop_count($group) \
    [lindex $earliest_edge($group) 0] [lindex $earliest_edge($group) 1] [lindex $latest_edge($group) 0] [lindex $latest_edge($group) 1]]
}

# from the latest edge of each group to the earliest of the next, and from group 4 round to group 0
if {!$failed} {
  foreach group {0 1 2 3 4} {
    set next [expr {($group + 1) % 5}]
    set separation [expr {[lindex $earliest_edge($next) 0] - [lindex $latest_edge($group) 0]}]
    if {$next == 0} {
      set separation [expr {$separation + $period}]
    }
    set verdict [expr {$separation >= $limit ? "" : "  below $limit ns"}]
    puts [format "group %d to group %d: %.3f ns%s" $group $next $separation $verdict]
    if {$separation < $limit} {
      incr failed
    }
  }
}

if {$failed} {
  puts "FAIL scan edge separation $::env(CHECK_CORNER)"
  exit 1
}
puts "PASS scan edge separation $::env(CHECK_CORNER): every pair at least $limit ns apart"
