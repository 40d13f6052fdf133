# The worst setup and hold slack at every port that is no clock source, one line a port, in ns:
#   PORT NAME SETUP HOLD
# from the paths that start at an input or end at an output, with 'none' where no timed path does. For each
# output, also its clock-to-output time, latest and earliest, from the rising edge of its clock at the clock pin:
#   OUTPUT NAME CLOCK LATEST EARLIEST
proc port_worst {port side} {
  set direction [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $direction $port -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return none
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    error "a path at [get_full_name $port] has slack '$slack'"
  }
  return [format %.6f $slack]
}

# {clock time}: the launching clock of the worst path to an output and its arrival after the launching edge, read
# from the path's report, since after many searches the point objects of a path can no longer be read
proc output_time {port side} {
  set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list none none]
  }
  set clock [get_property [lindex $paths 0] startpoint_clock]
  if {$clock eq ""} {
    return [list none none]
  }
  sta::redirect_string_begin
  report_checks -to $port -path_delay $side -digits 6
  set text [sta::redirect_string_end]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $text -> arrival]} {
    error "no data arrival time in the report of the path to [get_full_name $port]:\n$text"
  }
  # every output of both levels is launched by a rising edge
  set edge [sta::time_sta_ui [lindex [$clock waveform] 0]]
  return [list [get_name $clock] [format %.6f [expr {$arrival - $edge}]]]
}

proc port_slacks {channel} {
  set count 0
  foreach name [lsort -dictionary [lmap port [get_ports *] {get_full_name $port}]] {
    set port [get_ports $name]
    if {[get_property $port direction] ni {input output}} {
      error "port $name is neither input nor output"
    }
    if {[sta::is_clock_src [sta::get_port_pin $port]]} continue
    puts $channel "PORT $name [port_worst $port max] [port_worst $port min]"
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
