source scripts/flat_design.tcl

set limit $::env(INSERTION_LIMIT)

# every register clock pin and every memory clock pin that core_clk reaches, the spare flops counted apart
set sram_pins [concat [get_pins -hierarchical */A_CLK] [get_pins -hierarchical */A_BIST_CLK]]
set sram_names [names $sram_pins]
set flop_pins {}
set spare_pins 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[is_spare_pin $name]} {
    incr spare_pins
  } elseif {$name ni $sram_names} {
    lappend flop_pins $pin
  }
}
puts "$spare_pins spare flop clock pins left out"

# a flop that no clock reaches counts against the check, and one on host_clk is left out
set unclocked {}
proc latencies {pins} {
  set found {}
  foreach pin $pins {
    set clocks [names [get_property $pin clocks]]
    if {![llength $clocks]} {
      lappend ::unclocked [get_full_name $pin]
      continue
    }
    if {"core_clk" ni $clocks} continue
    lappend found [list [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  return $found
}

set flops [latencies $flop_pins]
set srams [latencies $sram_pins]
puts "core_clk reaches [llength $flops] flop clock pins and [llength $srams] memory clock pins"

set failed 0
if {[llength $unclocked]} {
  puts "[llength $unclocked] clock pins carry no clock, first [lindex $unclocked 0]"
  incr failed
}
if {[llength $flops] == 0} {
  puts "no flop clock pin is reached from core_clk"
  incr failed
}
if {[llength $srams] < 36} {
  puts "only [llength $srams] memory clock pins are reached from core_clk, expected 36"
  incr failed
}

foreach {kind pins} [list flops $flops memories $srams] {
  if {![llength $pins]} continue
  set by_late [lsort -real -decreasing -index 2 $pins]
  set by_early [lsort -real -increasing -index 1 $pins]
  set over 0
  foreach pin $by_late {
    if {[lindex $pin 2] <= $limit} break
    incr over
  }
  puts [format "%s: latest %.3f ns, earliest %.3f ns, %d of %d above %s ns" $kind \
    [lindex $by_late 0 2] [lindex $by_early 0 1] $over [llength $pins] $limit]
  foreach pin [lrange $by_late 0 4] {
    puts [format "  %.3f ns %s" [lindex $pin 2] [lindex $pin 0]]
  }
  if {$over} {
    incr failed
  }
}

if {$failed} {
  puts "FAIL insertion delay above $limit ns or clock pins missing"
  exit 1
}
puts "PASS insertion delay at most $limit ns"
