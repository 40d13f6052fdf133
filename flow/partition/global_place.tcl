source flow/common/open_stage.tcl
source flow/partition/port_buffers.tcl

# output port buffers, fixed in their slots before the logic spreads. The chain outputs are still tied low, so
# a blockage keeps their slots free until scan_stitch drives them
set block [ord::get_db_block]
set cell $::env(PORT_BUFFER_CELL)
set master [[ord::get_db] findMaster $cell]
set buffered 0
foreach slot [port_slots $cell $::env(PORT_REACH)] {
  lassign $slot port x y orient
  if {[string match scan_out* $port]} {
    odb::dbBlockage_create $block $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]
  } else {
    buffer_port $port $cell $x $y $orient
    incr buffered
  }
}
puts "port buffers: $buffered"
source flow/common/supplies.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# spare groups
source flow/common/spares.tcl
insert_spares $::env(SPARE_CELLS) $::env(SPARE_TIE) $::env(SPARE_TIE_FANOUT) $::env(SPARE_PITCH_X) $::env(SPARE_PITCH_Y) \
  $::env(SPARE_REACH)
source flow/common/supplies.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) [write_spares $::env(STAGE_OUTPUT)_spares.txt global_place]

source flow/common/save_stage.tcl
