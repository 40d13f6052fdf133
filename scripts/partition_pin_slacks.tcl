# For every signal pin of every partition instance, one line a pin, in ns:
#   PIN NAME DIRECTION LATE EARLY
# At an input, the worst setup and hold slack of the paths into the partition through the pin. At an output,
# the latest and earliest arrival, on the worst setup and hold path out through the pin, at its first load
# outside the partition, so that what the top's own gates make of the signal further on (such as inputs that
# switch together) is not counted against the partition's view. 'none' where no timed path passes. In the
# hierarchical session the partitions are Liberty views and a pin ends (input) or starts (output) the paths;
# in the flat one the paths pass through the pin.
proc pin_worst {pin direction side session} {
  if {$session eq "flat"} {
    set paths [find_timing_paths -through $pin -path_delay $side -group_path_count 1]
  } elseif {$direction eq "input"} {
    set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  } else {
    set paths [find_timing_paths -from $pin -path_delay $side -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return none
  }
  set path [lindex $paths 0]
  if {$direction eq "input"} {
    set value [get_property $path slack]
  } else {
    # the arrival at the first load outside the partition, read from the path's report: after many searches
    # the point objects of a path can no longer be read in the flat session
    set partition [lindex [split [get_full_name $pin] /] 0]
    set through [expr {$session eq "flat" ? "-through" : "-from"}]
    sta::redirect_string_begin
    report_checks $through $pin -path_delay $side -fields {input_pin} -digits 6
    set text [sta::redirect_string_end]
    set value ""
    foreach line [split $text "\n"] {
      if {[string match "*data arrival time*" $line]} break
      if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay arrival point_pin]} continue
      if {[string match "$partition/*" $point_pin]} continue
      set value $arrival
      break
    }
    if {$value eq ""} {
      error "the path out through [get_full_name $pin] reaches no load outside the partition:\n$text"
    }
  }
  if {![string is double -strict $value]} {
    error "a path through [get_full_name $pin] has '$value'"
  }
  return [format %.6f $value]
}

proc partition_pin_slacks {channel session} {
  set count 0
  foreach partition {u_partition_0 u_partition_1 u_partition_2 u_partition_3} {
    set pins [get_pins $partition/*]
    if {[llength $pins] == 0} {
      error "no pins on $partition"
    }
    foreach name [lsort -dictionary [lmap pin $pins {get_full_name $pin}]] {
      set pin [get_pins $name]
      set direction [get_property $pin direction]
      if {$direction ni {input output}} continue
      puts $channel "PIN $name $direction [pin_worst $pin $direction max $session] [pin_worst $pin $direction min $session]"
      incr count
    }
  }
  return $count
}
