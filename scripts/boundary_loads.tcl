# the partitions' boundary as the routed top sees it, in one mode at one corner: for each pin of each partition
# instance, the load on an output (the top's wire and sink pins, without the partition's own pin) and the
# transition at an input with the cell that drives it. scripts/boundary_table.py takes the worst over the
# instances and modes. Inputs in the environment: CHECK_LIBS (with the partition's view of the corner),
# CHECK_TOP_NETLIST, CHECK_TOP_SPEF, CHECK_SDC, CHECK_MODE, CHECK_CORNER, BOUNDARY_OUT
source scripts/hierarchical_design.tcl

set corner [sta::cmd_corner]
set out [open $::env(BOUNDARY_OUT).new w]
puts $out "# mode $::env(CHECK_MODE) corner $::env(CHECK_CORNER): instance pin direction figure driver"
puts $out "# output: load_fF wire_fF sink_pins_fF sinks; input: slew_rise_ns slew_fall_ns driver"
set outputs 0
set inputs 0
foreach pin [get_pins u_partition_*/*] {
  set name [get_full_name $pin]
  if {![regexp {^(u_partition_\d+)/(.+)$} $name -> instance port]} { error "not a partition pin: $name" }
  if {$port in {VDD VSS}} continue
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { error "$name is on no net" }
  set direction [get_property $pin direction]
  set drivers {}
  set sinks 0
  foreach other [get_pins -of_objects $net] {
    if {[get_full_name $other] eq $name} continue
    set other_direction [get_property $other direction]
    if {$other_direction eq "output"} {
      lappend drivers [get_property [get_cells -of_objects $other] ref_name]
    } elseif {$other_direction eq "input"} {
      incr sinks
    } else {
      error "[get_full_name $other] on $name: direction $other_direction"
    }
  }
  foreach top_port [get_ports -quiet -of_objects $net] {
    set port_direction [get_property $top_port direction]
    if {$port_direction eq "input"} {
      lappend drivers "port:[get_full_name $top_port]"
    } else {
      incr sinks
    }
  }
  if {$direction eq "output"} {
    # the net's capacitance holds the partition's own pin, which its view counts already
    set own [get_property [$pin liberty_port] capacitance]
    set wire [expr {[$net wire_capacitance $corner max] * 1e15}]
    set total [expr {[$net capacitance $corner max] * 1e15}]
    set load [expr {$total - $own * 1e3}]
    set pins [expr {$load - $wire}]
    if {[llength $drivers] != 0} { error "$name: the partition's output shares its net with $drivers" }
    puts $out [format "%s %s output %.2f %.2f %.2f %d" $instance $port $load $wire $pins $sinks]
    incr outputs
  } elseif {$direction eq "input"} {
    if {[llength $drivers] != 1} { error "$name: [llength $drivers] drivers ($drivers)" }
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
      error "$name: no transition ('$rise' '$fall')"
    }
    puts $out [format "%s %s input %.4f %.4f %s" $instance $port $rise $fall [lindex $drivers 0]]
    incr inputs
  } else {
    error "$name: direction $direction"
  }
}
close $out
if {$outputs == 0 || $inputs == 0} { error "$outputs outputs and $inputs inputs of the partitions found" }
file rename -force $::env(BOUNDARY_OUT).new $::env(BOUNDARY_OUT)
puts "boundary: $outputs output and $inputs input pins of the partitions, mode $::env(CHECK_MODE) at $::env(CHECK_CORNER)"
