proc append_line {file text} {
  set report [open $file a]
  puts $report $text
  close $report
}

# slack, clock and limit reports of a stage, at both corners
proc report_stage_timing {file} {
  report_worst_slack -max -digits 3 > $file
  report_worst_slack -min -digits 3 >> $file
  report_tns -max -digits 3 >> $file
  report_tns -min -digits 3 >> $file
  foreach corner {slow fast} {
    append_line $file "\ncorner $corner"
    report_checks -scenes $corner -path_delay max -format slack_only -digits 3 >> $file
    report_checks -scenes $corner -path_delay min -format slack_only -digits 3 >> $file
    report_clock_latency -scenes $corner -digits 3 >> $file
  }
  report_clock_skew -digits 3 >> $file
  report_checks -scenes slow -path_delay max -group_path_count 10 -format end -digits 3 >> $file
  report_checks -scenes fast -path_delay min -group_path_count 10 -format end -digits 3 >> $file
  report_checks -scenes slow -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $file
  report_checks -scenes fast -path_delay min -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $file
  report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 >> $file
  report_design_area >> $file
}
