read_db $::env(STAGE_INPUT).odb

# metal tiles of the plan as the database's fill; the device tiles go into the GDS alone
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set plan [open $::env(FILL_LIST)]
set added 0
while {[gets $plan line] >= 0} {
  if {[llength $line] != 5} { error "$::env(FILL_LIST): not a fill box: '$line'" }
  lassign $line name x1 y1 x2 y2
  if {$name in {Activ GatPoly}} continue
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} { error "$::env(FILL_LIST): no layer $name" }
  odb::dbFill_create $block 0 0 $layer $x1 $y1 $x2 $y2
  incr added
}
close $plan
if {$added == 0 || [llength [$block getFills]] != $added} {
  error "$added fill tiles read, [llength [$block getFills]] in the database"
}
puts "fill: $added metal tiles"

source flow/common/save_stage.tcl
