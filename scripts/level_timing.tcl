foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_DESIGN)

# parasitics before the constraints, whose port budgets follow the clock arrival, and again after them, since
# the loads that the constraints set count only once the parasitics are read again
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

if {[info exists ::env(DAMAGE)] && $::env(DAMAGE) ne ""} {
  puts "damaging the constraints by $::env(DAMAGE)"
  source $::env(DAMAGE)
}

puts "design: $::env(CHECK_DESIGN) alone, [llength [get_cells -hierarchical *]] instances, $::env(CHECK_NETLIST)"
puts "constraints $::env(CHECK_SDC), parasitics $::env(CHECK_SPEF)"

set results {}
set failed {}
foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack -$side]
  lappend results $check [format %.3f $worst] [format %.3f [sta::total_negative_slack -$side]]
  if {$worst < 0.0} {
    lappend failed $check
    report_checks -path_delay $side -group_path_count 10 -format end -digits 3
    report_checks -path_delay $side -fields {fanout capacitance slew} -digits 3
  }
}
puts "$::env(CHECK_MODE) $::env(CHECK_CORNER) [join $results]"

if {[llength $failed]} {
  puts "FAIL $::env(CHECK_DESIGN) timing $::env(CHECK_MODE) $::env(CHECK_CORNER): negative [join $failed { and }] slack"
  exit 1
}
