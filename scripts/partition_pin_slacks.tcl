proc pin_worst {pin direction side session} {
  if {$direction eq "input"} {
    set endpoints [list [expr {$session eq "flat" ? "-through" : "-to"}] $pin]
    set paths [find_timing_paths {*}$endpoints -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      return none
    }
    set value [get_property [lindex $paths 0] slack]
  } else {
    # an output's arrival at its first load past the partition, so that the top's own gates further on (such as
    # inputs that switch together) are not counted against the view; read from the report, since after many
    # searches the flat session can no longer read a path's points. each transition at the pin is read on its
    # own and the later (or earlier) kept, since the worst-slack path can leave a pin rising in one session and
    # falling in the other when the two slacks are nearly equal
    set partition [lindex [split [get_full_name $pin] /] 0]
    set values {}
    foreach transition {rise fall} {
      set option [expr {$session eq "flat" ? "-${transition}_through" : "-${transition}_from"}]
      sta::redirect_string_begin
      report_checks $option $pin -path_delay $side -group_path_count 1 -sort_by_slack -fields {input_pin} -digits 6
      set text [sta::redirect_string_end]
      if {[string match "*No paths found*" $text]} {
        continue
      }
      set arrival_at_load ""
      set inside 0
      foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} break
        if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay arrival point_pin]} continue
        if {[string match "$partition/*" $point_pin]} {
          set inside 1
          continue
        }
        if {$inside} {
          set arrival_at_load $arrival
          break
        }
      }
      if {$arrival_at_load eq ""} {
        error "the $transition path out through [get_full_name $pin] reaches no load past the partition:\n$text"
      }
      lappend values $arrival_at_load
    }
    if {[llength $values] == 0} {
      return none
    }
    if {$side eq "max"} {
      set value [tcl::mathfunc::max {*}$values]
    } else {
      set value [tcl::mathfunc::min {*}$values]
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
      # PIN NAME DIRECTION LATE EARLY: slack at an input, arrival at an output, none where no path passes
      puts $channel "PIN $name $direction [pin_worst $pin $direction max $session] [pin_worst $pin $direction min $session]"
      incr count
    }
  }
  return $count
}
