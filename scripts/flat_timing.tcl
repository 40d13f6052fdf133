source scripts/flat_design.tcl

set failed {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  puts [format "%s %s %s: worst slack %.3f ns, total negative slack %.3f ns" \
    $::env(CHECK_MODE) $::env(CHECK_CORNER) $check $worst $total]
  if {$worst < 0.0} {
    lappend failed $check
    report_checks -path_delay $side -group_path_count 10 -format end -digits 3
    report_checks -path_delay $side -fields {fanout capacitance slew} -digits 3
  }
}

if {[llength $failed]} {
  puts "FAIL flat timing $::env(CHECK_MODE) $::env(CHECK_CORNER): negative [join $failed { and }] slack"
  exit 1
}
puts "PASS flat timing $::env(CHECK_MODE) $::env(CHECK_CORNER)"
