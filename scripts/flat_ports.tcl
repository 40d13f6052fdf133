source scripts/flat_design.tcl
source scripts/port_slacks.tcl
set channel [open $::env(CHECK_PORTS) w]
set count [port_slacks $channel]
close $channel
puts "$count ports of mode $::env(CHECK_MODE) at $::env(CHECK_CORNER) written to $::env(CHECK_PORTS)"
