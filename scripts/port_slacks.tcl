proc port_worst {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "a path at [get_full_name $port] has slack '$slack'"
  }
  return [format %.6f $slack]
}

# launching clock of an output's worst path and its arrival after the launching edge at the clock pin; read from
# the report, since after many searches a session can no longer read a path's points
proc output_time {port side} {
  sta::redirect_string_begin
  report_checks -to $port -path_delay $side -group_path_count 1 -sort_by_slack -digits 6
  set text [sta::redirect_string_end]
  if {[string match "*No paths found*" $text]} {
    return [list none none]
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)$} $text -> delay edge clock]} {
    error "no launching clock in the report of the path to [get_full_name $port]:\n$text"
  }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $text -> arrival]} {
    error "no data arrival time in the report of the path to [get_full_name $port]:\n$text"
  }
  return [list $clock [format %.6f [expr {$arrival - $edge}]]]
}

proc port_slacks {channel} {
  set count 0
  foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    if {[get_property $port direction] ni {input output}} {
      error "port $name is neither input nor output"
    }
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue

    # PORT NAME SETUP HOLD, none where no path passes
    puts $channel "PORT $name [port_worst $port max] [port_worst $port min]"

    # OUTPUT NAME CLOCK LATEST CLOCK EARLIEST, clock-to-output in ns
    if {[get_property $port direction] eq "output"} {
      lassign [output_time $port max] late_clock latest
      lassign [output_time $port min] early_clock earliest
      puts $channel "OUTPUT $name $late_clock $latest $early_clock $earliest"
    }
    incr count
  }
  if {$count == 0} {
    error "no port to report"
  }
  return $count
}
