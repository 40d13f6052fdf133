# a diode on every input net, at the foot of its pin, because the block's abstract shows no gate
# to the router above it and that wire would otherwise charge the gates inside
proc protect_inputs {diode_cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_cell]
  set core [$block getCoreArea]
  set count 0
  foreach port [$block getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL"} continue
    set net [$port getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
    set name "[$port getName]_diode"
    regsub -all {[\[\]]} $name _ name
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    set box [$port getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin]))}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr count
  }
  return $count
}
