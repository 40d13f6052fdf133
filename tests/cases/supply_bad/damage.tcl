# the join of the first partition's first VDD pin to the spine removed
set partition [lindex [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne "tfm_partition"} continue; set inst }] 0]
set outline [$partition getBBox]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {$removed || [$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        if {[$box yMin] == [$outline yMax] || [$box yMax] == [$outline yMin]} {
            odb::dbSBox_destroy $box
            set removed 1
        }
    }
}
if {!$removed} {
    error "damage: no TopMetal1 join at a partition's outline"
}

# the first VSS tap set back 2.24 um from its edge
set die [$block getDieArea]
set pin [lindex [[$block findBTerm VSS] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
set step [expr {round(2.24 * $dbu)}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create [$block findBTerm VSS]]
if {[lindex $shape 1] == [$die yMin]} {
    odb::dbBox_create $pin $layer [lindex $shape 0] [expr {[lindex $shape 1] + $step}] [lindex $shape 2] [lindex $shape 3]
} else {
    odb::dbBox_create $pin $layer [lindex $shape 0] [lindex $shape 1] [lindex $shape 2] [expr {[lindex $shape 3] - $step}]
}
$pin setPlacementStatus FIRM

# a copy of the tap report with its first tap 1 um east of the source that the drop analysis is given
set source [open $taps_file]
set lines [split [string trim [read $source]] "\n"]
close $source
lassign [lindex $lines 0] net_name layer x y
lset lines 0 [format "%s %s %.2f %s" $net_name $layer [expr {$x + 1.0}] $y]
set taps_file $::env(DAMAGED_TAPS)
file mkdir [file dirname $taps_file]
set copy [open $taps_file w]
puts $copy [join $lines "\n"]
close $copy
