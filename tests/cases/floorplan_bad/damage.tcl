set dbu [$block getDbUnitsPerMicron]

# south-west partition left unmirrored, north-west one pulled off the west edge
set south_west [$block findInst u_partition_2]
$south_west setPlacementStatus PLACED
$south_west setOrient R0
set north_west [$block findInst u_partition_0]
$north_west setPlacementStatus PLACED
lassign [$north_west getLocation] x y
$north_west setLocation [expr {$x + 30 * $dbu}] $y

# an echo pin on the east edge
set term [$block findBTerm echo_tvalid]
set pin [lindex [$term getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set y [$box yMin]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
set die [$block getDieArea]
odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]
$pin setPlacementStatus PLACED

# a cell moved into the keep-out under the image buffers
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master findMTerm SCD] ne "NULL" || [$inst isDoNotTouch]} continue
    foreach macro [$block getInsts] {
        if {[string match RM_* [[$macro getMaster] getName]]} break
    }
    $inst setLocation [[$macro getBBox] xMin] [expr {[[$macro getBBox] yMin] - 5 * $dbu}]
    break
}

# one chain cut open, and a chained register added to the exclusion list
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] ne "NULL"} {
        $scan_data disconnect
        break
    }
}
lappend exclude *u_sequencer.*

# signals allowed onto TopMetal2
$block setMaxRoutingLayer [[$tech findLayer TopMetal2] getRoutingLevel]
