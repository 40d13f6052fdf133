source flow/common/open_stage.tcl
source flow/common/checks.tcl
source flow/common/input_buffers.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# revision ties: each bit's tie-high and tie-low cells abut in one row, the eight pairs in eight rows stacked where
# placement put the cells, fixed and untouchable, so that a change of the revision moves a bit's net between its
# pair on Metal1 and Metal2 alone
set block [ord::get_db_block]
set pairs {}
set x_sum 0
set y_sum 0
foreach high [$block getInsts] {
  if {![string match "*u_revision.g_bit*u_high" [$high getName]]} continue
  set low [$block findInst [string map {u_high u_low} [$high getName]]]
  if {$low eq "NULL"} {
    error "[$high getName] has no tie-low partner"
  }
  lappend pairs [list [$high getName] $high $low]
  lassign [$high getLocation] x y
  incr x_sum $x
  incr y_sum $y
}
if {[llength $pairs] != 8} {
  error "expected 8 revision tie pairs, found [llength $pairs]"
}
set x_mean [expr {$x_sum / 8}]
set y_mean [expr {$y_sum / 8}]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  if {$x_mean < [$box xMin] || $x_mean + 100000 > [$box xMax]} continue
  list [$box yMin] $row
}]]
set first [lsearch -exact -index 0 -sorted -integer -bisect $rows $y_mean]
set first [expr {max(0, min($first, [llength $rows] - 8))}]
foreach pair [lsort -dictionary -index 0 $pairs] row_entry [lrange $rows $first [expr {$first + 7}]] {
  lassign $pair name high low
  lassign $row_entry y row
  set site_width [[$row getSite] getWidth]
  set x0 [[$row getBBox] xMin]
  set x [expr {$x0 + (($x_mean - $x0) / $site_width) * $site_width}]
  foreach inst [list $high $low] {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    incr x [[$inst getMaster] getWidth]
  }
}

# repair on placement wires, which also builds the scan enable and reset trees
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
keep_input_buffers
detailed_placement
source flow/common/supplies.tcl

# slow corner with the test controls free, as the flow repairs it
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $::env(STAGE_OUTPUT)_setup.rpt
report_worst_slack -max
report_tns

# checks and reports under the constraints as sign-off reads them
read_sdc $::env(FLOW_SDC)
check_constraints $::env(SPARE_PREFIX)
check_macros
check_placement -verbose
check_supplies {VDD VSS}
source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

set report $::env(STAGE_OUTPUT)_timing.txt
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_delay max -group_path_count 10 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3 >> $report
report_design_area >> $report

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save_stage.tcl
