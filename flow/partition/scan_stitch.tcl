source flow/common/open_stage.tcl
source flow/common/scan.tcl
source flow/partition/port_buffers.tcl

set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set cell $::env(PORT_BUFFER_CELL)
set exclude [concat $::env(SCAN_EXCLUDE) [list "$::env(SPARE_PREFIX)*"]]
set lengths [scan_stitch $::env(SCAN_CHAINS) scan_in scan_out $scan_cells $exclude $cell]
puts "scan chain lengths: $lengths"

# each chain's buffer moves from its last flop to the slot kept at its port
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $cell]
foreach slot [port_slots $cell $::env(PORT_REACH)] {
  lassign $slot port x y orient
  if {![string match scan_out* $port]} continue
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $x && [$box yMin] == $y} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      fix_in_slot [$iterm getInst] $x $y $orient
    }
  }
  $net setDoNotTouch 1
}
if {[llength [$block getBlockages]]} {
  error "[llength [$block getBlockages]] blockages are left after the chain buffers took their slots"
}
source flow/common/supplies.tcl
source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
