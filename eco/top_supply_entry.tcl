source flow/top/modes.tcl
source flow/common/reports.tcl
read_modes

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_metal1 [$tech findLayer TopMetal1]
set top_metal2 [$tech findLayer TopMetal2]
set die [$block getDieArea]
set tap_width [expr {round($::env(TAP_WIDTH) * $dbu)}]
set clearance [expr {round($::env(TAP_CLEARANCE) * $dbu)}]
set via_length [expr {round($::env(BRIDGE_VIA_LENGTH) * $dbu)}]

# the grid stage's via array procedure, read from its script so that both stages draw the same arrays
set script [open flow/top/pdn.tcl]
set lines [split [read $script] "\n"]
close $script
set body ""
foreach line $lines {
    if {$body eq "" && ![string match "proc supply_via *" $line]} continue
    append body $line "\n"
    if {[info complete $body]} break
}
if {$body eq "" || ![info complete $body]} {
    error "flow/top/pdn.tcl has no complete proc supply_via"
}
eval $body

proc cut_pitch {} {
    set rule [[ord::get_db_tech] findViaGenerateRule viagen67]
    for {set index 0} {$index < [$rule getViaLayerRuleCount]} {incr index} {
        set layer_rule [$rule getViaLayerRule $index]
        if {[$layer_rule hasRect]} {
            return [lindex [$layer_rule getSpacing] 0]
        }
    }
    error "the TopVia2 generate rule has no cut"
}

proc um {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
    lassign $box x0 y0 x1 y1
    return "([um $x0] [um $y0]) ([um $x1] [um $y1])"
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# everything drawn on a layer within the layer's spacing of a box, other than the given net's supply wiring:
# supply wires and vias of other nets, signal wires and vias, instance outlines, as a list of net or instance names
proc shapes_near {box layer own_net} {
    set block [ord::get_db_block]
    set spacing [$layer getSpacing]
    lassign $box x0 y0 x1 y1
    set area [list [expr {$x0 - $spacing}] [expr {$y0 - $spacing}] [expr {$x1 + $spacing}] [expr {$y1 + $spacing}]]
    set found {}
    foreach net [$block getNets] {
        if {[$net getName] ne $own_net} {
            foreach swire [$net getSWires] {
                foreach shape [$swire getWires] {
                    set pieces [expr {[$shape isVia] ? [$shape getViaBoxes] : [list $shape]}]
                    foreach piece $pieces {
                        if {[$piece getTechLayer] ne $layer} continue
                        if {[overlap $area [list [$piece xMin] [$piece yMin] [$piece xMax] [$piece yMax]]]} {
                            lappend found [$net getName]
                        }
                    }
                }
            }
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set bounds [$wire getBBox]
        if {$bounds eq "NULL" || ![overlap $area [list [$bounds xMin] [$bounds yMin] [$bounds xMax] [$bounds yMax]]]} continue
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            # a via counts with its whole outline on both its metal layers
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} continue
            } elseif {[$shape getTechLayer] ne $layer} {
                continue
            }
            if {[overlap $area [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
                lappend found [$net getName]
            }
        }
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        if {[overlap $area [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -unique $found]
}

# the TopMetal2 ring piece of a net on one side that runs under a given x span
proc ring_piece {net side x0 x1} {
    set die [[ord::get_db_block] getDieArea]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set layer [[ord::get_db_tech] findLayer TopMetal2]
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [$shape getTechLayer] ne $layer || [$shape getWireShapeType] ne "RING"} continue
            if {[$shape getDX] < [$shape getDY]} continue
            if {($side eq "north") != ([$shape yMin] > $middle)} continue
            if {[$shape xMin] <= $x0 && [$shape xMax] >= $x1} {
                return $shape
            }
        }
    }
    error "no TopMetal2 ring of [$net getName] runs under x [um $x0] to [um $x1] on the $side side"
}

# the taps of the grid stage: twelve 10 um squares on the ring sides, one pin each
set taps {}
foreach term [$block getBTerms] {
    if {![regexp {^(VDD|VSS)_tap_\d+$} [$term getName] -> net_name]} continue
    set boxes [concat {*}[lmap pin [$term getBPins] { $pin getBoxes }]]
    if {[llength $boxes] != 1 || [[lindex $boxes 0] getTechLayer] ne $top_metal2} {
        error "tap [$term getName] is not one TopMetal2 shape"
    }
    set box [lindex $boxes 0]
    set side [expr {[$box yMin] > ([$die yMin] + [$die yMax]) / 2 ? "north" : "south"}]
    lappend taps [list [$term getName] $net_name $side [expr {([$box xMin] + [$box xMax]) / 2}]]
}
if {[llength $taps] != 12} {
    error "the routed top has [llength $taps] supply taps, where the grid stage makes 12"
}

set report [open $::env(STAGE_OUTPUT)_report.txt w]
set tap_file [open $::env(STAGE_OUTPUT)_taps.txt w]
set bridges 0
set cuts_total 0
set new_pins {}
foreach tap $taps {
    lassign $tap term_name net_name side x
    set x0 [expr {$x - $tap_width / 2}]
    set x1 [expr {$x + $tap_width / 2}]
    set ring [ring_piece [$block findNet $net_name] $side $x0 $x1]
    set swire [$ring getSWire]

    # each tap runs from the die edge to the inner edge of its own ring, and is fed where it leaves the die,
    # halfway between the edge and the outer ring
    set outer [ring_piece [$block findNet VDD] $side [expr {$x0 - $clearance}] [expr {$x1 + $clearance}]]
    if {$side eq "south"} {
        set shape [list $x0 [$die yMin] $x1 [$ring yMax]]
        set source_y [expr {([$die yMin] + [$outer yMin]) / 2}]
    } else {
        set shape [list $x0 [$ring yMin] $x1 [$die yMax]]
        set source_y [expr {([$die yMax] + [$outer yMax]) / 2}]
    }

    # a VSS tap crosses the VDD ring, which opens around it with the clearance on both sides and carries its
    # current under the opening on TopMetal1, with a via array at each end
    if {$net_name eq "VSS"} {
        set open_x0 [expr {$x0 - $clearance}]
        set open_x1 [expr {$x1 + $clearance}]
        set ring_y0 [$outer yMin]
        set ring_y1 [$outer yMax]

        # each via array is as long as the TopMetal1 beside the opening allows, up to the set length, in whole
        # cut pitches, so that the bridge keeps clear of signal wiring
        set pitch [cut_pitch]
        foreach end {west east} {
            set length $via_length
            while {1} {
                if {$end eq "west"} {
                    set piece [list [expr {$open_x0 - $length}] $ring_y0 $open_x0 $ring_y1]
                } else {
                    set piece [list $open_x1 $ring_y0 [expr {$open_x1 + $length}] $ring_y1]
                }
                set near [shapes_near $piece $top_metal1 VDD]
                if {$near eq ""} break
                set length [expr {$length - $pitch}]
                if {$length < $pitch} {
                    error "no TopMetal1 bridge at $term_name fits beside the opening on its $end: [join $near {, }]"
                }
            }
            set via_end($end) $length
        }
        set near [shapes_near [list $open_x0 $ring_y0 $open_x1 $ring_y1] $top_metal1 VDD]
        if {$near ne ""} {
            error "the TopMetal1 bridge under the opening at $term_name meets [join $near {, }]"
        }

        set ring_swire [$outer getSWire]
        set outer_box [list [$outer xMin] [$outer yMin] [$outer xMax] [$outer yMax]]
        odb::dbSBox_destroy $outer
        odb::dbSBox_create $ring_swire $top_metal2 [lindex $outer_box 0] $ring_y0 $open_x0 $ring_y1 RING
        odb::dbSBox_create $ring_swire $top_metal2 $open_x1 $ring_y0 [lindex $outer_box 2] $ring_y1 RING

        set bridge_x0 [expr {$open_x0 - $via_end(west)}]
        set bridge_x1 [expr {$open_x1 + $via_end(east)}]
        odb::dbSBox_create $ring_swire $top_metal1 $bridge_x0 $ring_y0 $bridge_x1 $ring_y1 STRIPE
        set cuts 0
        foreach {via_x0 via_x1} [list $bridge_x0 $open_x0 $open_x1 $bridge_x1] {
            set via [supply_via $block [expr {$via_x1 - $via_x0}] [expr {$ring_y1 - $ring_y0}]]
            odb::dbSBox_create $ring_swire $via [expr {($via_x0 + $via_x1) / 2}] [expr {($ring_y0 + $ring_y1) / 2}] STRIPE
            set params [$via getViaParams]
            incr cuts [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
        }
        incr bridges
        incr cuts_total $cuts
        puts $report [format "%s %s x %s: VDD ring opened from %s to %s, TopMetal1 bridge %s, %d TopVia2 cuts" \
            $term_name $side [um $x] [um $open_x0] [um $open_x1] [box_text [list $bridge_x0 $ring_y0 $bridge_x1 $ring_y1]] $cuts]
    }

    set near [shapes_near $shape $top_metal2 $net_name]
    if {$near ne ""} {
        error "tap $term_name on TopMetal2 [box_text $shape] meets [join $near {, }]"
    }
    odb::dbSBox_create $swire $top_metal2 {*}$shape STRIPE
    lappend new_pins $net_name $shape
    puts $report [format "%s %s tap %s" $term_name $net_name [box_text $shape]]
    puts $tap_file [format "%s TopMetal2 %s %s" $net_name [um $x] [um $source_y]]
}
close $tap_file

# one supply pin a net, with the six taps as its ports
foreach tap $taps {
    odb::dbBTerm_destroy [$block findBTerm [lindex $tap 0]]
}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set term [odb::dbBTerm_create $net $net_name]
    $term setSigType [$net getSigType]
    $term setIoType INOUT
    $term setSpecial
    foreach {pin_net shape} $new_pins {
        if {$pin_net ne $net_name} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $top_metal2 {*}$shape
        $pin setPlacementStatus FIRM
    }
}
puts $report "$bridges VDD ring openings, $cuts_total TopVia2 cuts in their bridges; no signal net rerouted"
close $report

source flow/common/checks.tcl
check_supplies {VDD VSS}

write_verilog $::env(STAGE_OUTPUT).v
source flow/common/save_stage.tcl

# parasitics of the changed layout, extracted as the final stage does; that stage keeps its own copy of these
# lines, since a change to its script would rebuild release 1.0's layout
extract_parasitics -ext_model_file $::env(RC_RULES)
set raw $::env(STAGE_OUTPUT)_nominal.spef
write_spef $raw
set source [open $raw]
set text [read $source]
close $source
file delete $raw
foreach {corner scale} $::env(SPEF_SCALES) {
    set spef [open $::env(STAGE_OUTPUT)_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
}
unset text
foreach {mode sdc} $::top_modes {
    foreach corner {slow fast} {
        read_spef -corner ${mode}_$corner $::env(STAGE_OUTPUT)_$corner.spef
    }
}
report_modes $::env(STAGE_OUTPUT)_timing.txt
