source flow/common/open_stage.tcl

source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set core [$block getCoreArea]
set die [$block getDieArea]

set partitions [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfm_partition"} continue
    set inst
}]
if {$partitions eq ""} {
    error "no tfm_partition instance"
}

proc um {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# the supply pins of a partition instance on one layer, as {xmin ymin xmax ymax} in die units
proc partition_pins {inst net_name layer} {
    set master [$inst getMaster]
    set outline [$inst getBBox]
    set width [$master getWidth]
    set height [$master getHeight]
    set orientation [$inst getOrient]
    set boxes [dict create]
    foreach mpin [[$master findMTerm $net_name] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} continue
            set x0 [$box xMin]
            set x1 [$box xMax]
            set y0 [$box yMin]
            set y1 [$box yMax]
            switch $orientation {
                R0 { }
                MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default { error "partition [$inst getName] has orientation $orientation, which the grid does not handle" }
            }
            # the abstract may split one strap into several shapes: join those of one x span
            set key "$x0 $x1"
            if {[dict exists $boxes $key]} {
                lassign [dict get $boxes $key] y0_seen y1_seen
                set y0 [expr {min($y0, $y0_seen)}]
                set y1 [expr {max($y1, $y1_seen)}]
            }
            dict set boxes $key [list $y0 $y1]
        }
    }
    set pins {}
    dict for {key span} $boxes {
        lassign $key x0 x1
        lassign $span y0 y1
        lappend pins [list [expr {[$outline xMin] + $x0}] [expr {[$outline yMin] + $y0}] \
                           [expr {[$outline xMin] + $x1}] [expr {[$outline yMin] + $y1}]]
    }
    return $pins
}

# the top's TopMetal1 straps continue the partitions' straps, with their width and pitch; the offset
# puts the first strap on the west-most partition pin
set strap_width [expr {round($::env(STRAP_WIDTH) * $dbu)}]
set strap_pitch [expr {round($::env(STRAP_PITCH) * $dbu)}]
set first_pin ""
foreach inst $partitions {
    foreach net_name {VDD VSS} {
        foreach box [partition_pins $inst $net_name $top_metal1] {
            if {$first_pin eq "" || [lindex $box 0] < [lindex $first_pin 0]} {
                set first_pin $box
            }
        }
    }
}
if {$first_pin eq ""} {
    error "the partitions have no TopMetal1 supply pins"
}
if {[lindex $first_pin 2] - [lindex $first_pin 0] != $strap_width} {
    error "the partitions' TopMetal1 pins are [expr {([lindex $first_pin 2] - [lindex $first_pin 0]) / double($dbu)}] um wide, the top's straps $::env(STRAP_WIDTH) um"
}
set first_centre [expr {([lindex $first_pin 0] + [lindex $first_pin 2]) / 2}]
set strap_offset [expr {double(($first_centre - [$core xMin]) % $strap_pitch) / $dbu}]
puts [format "TopMetal1 straps %.2f um wide at a pitch of %.2f um, offset %.2f um" \
    $::env(STRAP_WIDTH) $::env(STRAP_PITCH) $strap_offset]

# grid with a ring whose north and south sides take the supply taps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings 5.0 -core_offsets 3.0
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(STRAP_WIDTH) -pitch $::env(STRAP_PITCH) \
    -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are the supply pins, so the top drops vias onto them from TopMetal2
define_pdn_grid -name partition -macro -cells tfm_partition -grid_over_boundary -halo 1.0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# image buffers: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name image_buffer -macro -cells $::env(IMAGE_BUFFER_MASTER) -grid_over_boundary -halo 2.0
add_pdn_stripe -grid image_buffer -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid image_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid image_buffer -layers {Metal5 TopMetal1}

# the partitions own TopMetal1 over their outline, so the top's straps stop short of them
set fences {}
foreach inst $partitions {
    set box [$inst getBBox]
    lappend fences [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

# the top's TopMetal1 straps of a net, as {xmin ymin xmax ymax swire}
proc top_straps {net layer} {
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "STRIPE"} continue
            lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $swire]
        }
    }
    return $straps
}

# a via between a TopMetal1 strap and a TopMetal2 shape that it crosses, filling their overlap of
# width by height with as many cuts as the kit's generate rule allows
proc supply_via {block width height} {
    set name "supply_via67_${width}_${height}"
    set via [$block findVia $name]
    if {$via ne "NULL" && $via ne ""} {
        return $via
    }
    set tech [ord::get_db_tech]
    set rule [$tech findViaGenerateRule viagen67]
    set enclosure 0
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer_rule [$rule getViaLayerRule $index]
        if {[$layer_rule hasEnclosure]} {
            foreach overhang [$layer_rule getEnclosure] { set enclosure [expr {max($enclosure, $overhang)}] }
        }
        if {[$layer_rule hasRect]} {
            set cut [[$layer_rule getRect] dx]
            set pitch [lindex [$layer_rule getSpacing] 0]
        }
    }
    set columns [expr {($width - 2 * $enclosure + $pitch - $cut) / $pitch}]
    set rows [expr {($height - 2 * $enclosure + $pitch - $cut) / $pitch}]
    if {$columns < 1 || $rows < 1} {
        error "a TopVia2 array does not fit a crossing of [expr {$width / 1000.0}] by [expr {$height / 1000.0}] um"
    }
    set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * ($pitch - $cut)) / 2}]
    set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * ($pitch - $cut)) / 2}]
    set params [odb::dbViaParams]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing [expr {$pitch - $cut}]
    $params setYCutSpacing [expr {$pitch - $cut}]
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    $params setXBottomEnclosure $x_enclosure
    $params setYBottomEnclosure $y_enclosure
    $params setXTopEnclosure $x_enclosure
    $params setYTopEnclosure $y_enclosure
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
    return $via
}

# the TopMetal2 ring side of a net to the north or south; with a span, the piece of it that runs under the span
proc ring_side {net layer end {x0 ""} {x1 ""}} {
    set side ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer || [$box getWireShapeType] ne "RING"} continue
            if {[$box getDX] < [$box getDY]} continue
            if {$x0 ne "" && ([$box xMin] > $x0 || [$box xMax] < $x1)} continue
            if {$side eq "" || ($end eq "north" && [$box yMin] > [$side yMin]) || ($end eq "south" && [$box yMin] < [$side yMin])} {
                set side $box
            }
        }
    }
    if {$side eq ""} {
        error "no TopMetal2 ring of [$net getName] on the $end side[expr {$x0 ne "" ? " under x [um $x0] to [um $x1] um" : ""}]"
    }
    return $side
}

# each partition pin continues in a top strap at both ends of the outline: where the partition faces the
# spine or a channel, a TopMetal1 piece closes the gap that the grid generator leaves at the outline; where
# it faces the ring, a TopMetal1 piece runs to the ring of its net and drops a via array onto it
set bridges 0
set ring_joins 0
foreach inst $partitions {
    set outline [$inst getBBox]
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        set straps [top_straps $net $top_metal1]
        foreach pin [partition_pins $inst $net_name $top_metal1] {
            lassign $pin x0 y0 x1 y1
            if {$y0 != [$outline yMin] || $y1 != [$outline yMax]} {
                error "pin $net_name of [$inst getName] at x [expr {$x0 / double($dbu)}] um does not reach both ends of the outline"
            }
            foreach end {north south} {
                set nearest ""
                foreach strap $straps {
                    lassign $strap sx0 sy0 sx1 sy1 swire
                    if {$sx0 != $x0 || $sx1 != $x1} continue
                    if {$end eq "north" && $sy0 >= $y1} {
                        if {$nearest eq "" || $sy0 < [lindex $nearest 1]} { set nearest $strap }
                    }
                    if {$end eq "south" && $sy1 <= $y0} {
                        if {$nearest eq "" || $sy1 > [lindex $nearest 3]} { set nearest $strap }
                    }
                }
                if {$nearest ne ""} {
                    lassign $nearest sx0 sy0 sx1 sy1 swire
                    if {$end eq "north" && $sy0 > $y1} {
                        odb::dbSBox_create $swire $top_metal1 $x0 $y1 $x1 $sy0 STRIPE
                        incr bridges
                    }
                    if {$end eq "south" && $sy1 < $y0} {
                        odb::dbSBox_create $swire $top_metal1 $x0 $sy1 $x1 $y0 STRIPE
                        incr bridges
                    }
                    continue
                }

                # only an end on the core's edge faces the ring; a strap missing anywhere else means the
                # partition's pins are out of line with the top's pattern
                if {!(($end eq "north" && $y1 == [$core yMax]) || ($end eq "south" && $y0 == [$core yMin]))} {
                    error "no top strap continues pin $net_name of [$inst getName] at x [expr {$x0 / double($dbu)}] um to the $end"
                }
                set ring [ring_side $net $top_metal2 $end]
                if {[$ring xMin] > $x0 || [$ring xMax] < $x1} {
                    error "the $end ring of $net_name does not reach pin $net_name of [$inst getName] at x [expr {$x0 / double($dbu)}] um"
                }
                set swire [$ring getSWire]
                if {$end eq "north"} {
                    odb::dbSBox_create $swire $top_metal1 $x0 $y1 $x1 [$ring yMax] STRIPE
                } else {
                    odb::dbSBox_create $swire $top_metal1 $x0 [$ring yMin] $x1 $y0 STRIPE
                }
                set via [supply_via $block [expr {$x1 - $x0}] [$ring getDY]]
                odb::dbSBox_create $swire $via [expr {($x0 + $x1) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
                incr ring_joins
            }
        }
    }
}
puts "$bridges TopMetal1 pieces join the spine's straps to the partitions' pins, $ring_joins join the pins to the ring"

# supply taps: three a net on each of the north and south edges, each on the TopMetal1 strap of its net nearest
# to one sixth, one half and five sixths of the die width
set taps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps [top_straps $net $top_metal1]
    foreach end {north south} {
        set side [ring_side $net $top_metal2 $end]
        foreach share {1 3 5} {
            set target [expr {[$die xMin] + [$die dx] * $share / 6}]
            set x ""
            foreach strap $straps {
                lassign $strap sx0 sy0 sx1 sy1
                if {$sy0 > [$side yMax] || $sy1 < [$side yMin]} continue
                set centre [expr {($sx0 + $sx1) / 2}]
                if {$x eq "" || abs($centre - $target) < abs($x - $target)} { set x $centre }
            }
            if {$x eq ""} {
                error "no TopMetal1 strap of $net_name reaches the ring for the tap near x [expr {$target / double($dbu)}] um"
            }
            lappend taps [list $net_name $end $x]
        }
    }
}

# anything on a layer within its spacing of a box, other than the given net's own grid: other nets' grid
# shapes and vias, pins and blocks, by name
proc shapes_near {box layer own_net} {
    set block [ord::get_db_block]
    set spacing [$layer getSpacing]
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    set found {}
    foreach net [$block getNets] {
        if {[$net getName] eq $own_net} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                foreach piece [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}] {
                    if {[$piece getTechLayer] eq $layer && [overlap $area [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]} {
                        lappend found [$net getName]
                    }
                }
            }
        }
    }
    foreach term [$block getBTerms] {
        if {[[$term getNet] getName] eq $own_net} continue
        foreach pin [$term getBPins] {
            foreach shape [$pin getBoxes] {
                if {[$shape getTechLayer] eq $layer && [overlap $area [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    lappend found [$term getName]
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set outline [$inst getBBox]
        if {[[$inst getMaster] isBlock] && [overlap $area [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -unique $found]
}

proc overlap {area x0 y0 x1 y1} {
    lassign $area ax0 ay0 ax1 ay1
    expr {$ax0 < $x1 && $x0 < $ax1 && $ay0 < $y1 && $y0 < $ay1}
}

# each tap runs from the die edge to the inner edge of its own ring, and is fed where it leaves the die,
# halfway between the edge and the outer ring
set tap_width [expr {round($::env(TAP_WIDTH) * $dbu)}]
set clearance [expr {round($::env(TAP_CLEARANCE) * $dbu)}]
set via_length [expr {round($::env(BRIDGE_VIA_LENGTH) * $dbu)}]
set vdd [$block findNet VDD]
set tap_pins {}
set tap_file [open $::env(STAGE_OUTPUT)_taps.txt w]
foreach tap $taps {
    lassign $tap net_name end x
    set net [$block findNet $net_name]
    set x0 [expr {$x - $tap_width / 2}]
    set x1 [expr {$x + $tap_width / 2}]
    set ring [ring_side $net $top_metal2 $end $x0 $x1]
    set outer [ring_side $vdd $top_metal2 $end [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    if {$end eq "south"} {
        set shape [list $x0 [$die yMin] $x1 [$ring yMax]]
        set source_y [expr {([$die yMin] + [$outer yMin]) / 2}]
    } else {
        set shape [list $x0 [$ring yMin] $x1 [$die yMax]]
        set source_y [expr {([$die yMax] + [$outer yMax]) / 2}]
    }

    # a VSS tap crosses the VDD ring, which opens around it with the clearance on both sides; a TopMetal1
    # bridge of the ring's width carries VDD under the opening, with a via array at each end
    if {$net_name eq "VSS"} {
        set open_x0 [expr {$x0 - $clearance}]
        set open_x1 [expr {$x1 + $clearance}]
        set ring_y0 [$outer yMin]
        set ring_y1 [$outer yMax]
        set bridge_x0 [expr {$open_x0 - $via_length}]
        set bridge_x1 [expr {$open_x1 + $via_length}]
        set bridge [list $bridge_x0 $ring_y0 $bridge_x1 $ring_y1]
        set near [shapes_near $bridge $top_metal1 VDD]
        if {$near ne ""} {
            error "the TopMetal1 bridge at the $end VSS tap at x [um $x] um meets [join $near {, }]"
        }

        set ring_swire [$outer getSWire]
        set ring_x0 [$outer xMin]
        set ring_x1 [$outer xMax]
        odb::dbSBox_destroy $outer
        odb::dbSBox_create $ring_swire $top_metal2 $ring_x0 $ring_y0 $open_x0 $ring_y1 RING
        odb::dbSBox_create $ring_swire $top_metal2 $open_x1 $ring_y0 $ring_x1 $ring_y1 RING
        odb::dbSBox_create $ring_swire $top_metal1 {*}$bridge STRIPE
        set via [supply_via $block $via_length [expr {$ring_y1 - $ring_y0}]]
        foreach {via_x0 via_x1} [list $bridge_x0 $open_x0 $open_x1 $bridge_x1] {
            odb::dbSBox_create $ring_swire $via [expr {($via_x0 + $via_x1) / 2}] [expr {($ring_y0 + $ring_y1) / 2}] STRIPE
        }
        set params [$via getViaParams]
        puts [format "%s VSS tap at x %s: VDD ring open from %s to %s, TopMetal1 bridge from %s to %s, 2 arrays of %d TopVia2 cuts" \
            $end [um $x] [um $open_x0] [um $open_x1] [um $bridge_x0] [um $bridge_x1] \
            [expr {[$params getNumCutRows] * [$params getNumCutCols]}]]
    }

    set near [shapes_near $shape $top_metal2 $net_name]
    if {$near ne ""} {
        error "the $end $net_name tap at x [um $x] um meets [join $near {, }]"
    }
    odb::dbSBox_create [$ring getSWire] $top_metal2 {*}$shape STRIPE
    lappend tap_pins $net_name $shape
    puts $tap_file [format "%s TopMetal2 %s %s" $net_name [um $x] [um $source_y]]
}
close $tap_file

# one supply pin a net, with its six taps as the ports
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
    foreach {pin_net shape} $tap_pins {
        if {$pin_net ne $net_name} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $top_metal2 {*}$shape
        $pin setPlacementStatus FIRM
    }
}

source flow/common/checks.tcl
check_supplies {VDD VSS}

source flow/common/save_stage.tcl
