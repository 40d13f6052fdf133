set level $::env(LEVEL)
set database $::env(DATABASE)
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set keepouts $::env(KEEPOUT)
set spare_prefix $::env(SPARE_PREFIX)

# targets of each level
set utilization_target 53.0
set utilization_tolerance 2.0
set channel_limit 40.0
set targets {
    tfm_partition {chains 6 first_chain 0 signal_layer Metal5 supply_layer TopMetal1}
    tfm_top {chains 8 first_chain 0 signal_layer TopMetal1 supply_layer TopMetal2}
}
if {![dict exists $targets $level]} {
    puts "FAIL level: no targets for $level"
    exit 1
}
set target [dict get $targets $level]

# the damage of a bad case is made after the database is read, so it may use block, tech and dbu
source scripts/check_open.tcl

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc inside {inner outer} {
    expr {[lindex $inner 0] >= [lindex $outer 0] && [lindex $inner 1] >= [lindex $outer 1] &&
          [lindex $inner 2] <= [lindex $outer 2] && [lindex $inner 3] <= [lindex $outer 3]}
}

proc corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_middle_x [expr {($die_x0 + $die_x1) / 2}]
set die_middle_y [expr {($die_y0 + $die_y1) / 2}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP} && ![string match *decap* [$master getName]]} {
        lappend cells $inst
    }
}

# utilization of the partition, standard cells over the core less the srams
if {$level eq "tfm_partition"} {
    set cell_area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set macro_area 0.0
    foreach inst $macros {
        set master [$inst getMaster]
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lassign $core x0 y0 x1 y1
    set free_area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]] - $macro_area}]
    set utilization [expr {100.0 * $cell_area / $free_area}]
    report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
        [format "%.1f%% of %.0f um2 free core (target %.0f +- %.0f)" $utilization $free_area $utilization_target $utilization_tolerance]
}

# keep-outs: no row outside a blockage and no cell within the distance set for each macro master
set blockages [lmap blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    corners [$blockage getBBox]
}]
set rows [lmap row [$block getRows] { corners [$row getBBox] }]
foreach inst $macros {
    set name [$inst getName]
    set distance ""
    foreach {pattern value} $keepouts {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set distance $value
            break
        }
    }
    if {$distance eq ""} {
        report keepout 0 "$name: no keep-out distance is set for [[$inst getMaster] getName]"
        continue
    }
    set grow [expr {round($distance * $dbu)}]
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set zone [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]
    set intruders {}
    foreach row $rows {
        if {![overlaps $row $zone]} continue
        set part [list [expr {max([lindex $row 0], [lindex $zone 0])}] [expr {max([lindex $row 1], [lindex $zone 1])}] \
                      [expr {min([lindex $row 2], [lindex $zone 2])}] [expr {min([lindex $row 3], [lindex $zone 3])}]]
        set covered 0
        foreach blockage $blockages {
            if {[inside $part $blockage]} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend intruders "row at y [format %.2f [um [lindex $row 1]]]"
        }
    }
    foreach cell $cells {
        if {[$cell getPlacementStatus] in {NONE UNPLACED}} continue
        if {[overlaps [corners [$cell getBBox]] $zone]} {
            lappend intruders [$cell getName]
        }
    }
    report keepout [expr {[llength $intruders] == 0}] \
        "$name: [format %.1f $distance] um [expr {[llength $intruders] ? "broken by [llength $intruders], first [lindex $intruders 0]" : "clear"}]"
}

# macro orientation and quadrant
proc quadrant {inst} {
    global die_middle_x die_middle_y
    lassign [corners [$inst getBBox]] x0 y0 x1 y1
    set side [expr {($y0 + $y1) / 2 > $die_middle_y ? "north" : "south"}]
    append side [expr {($x0 + $x1) / 2 > $die_middle_x ? "-east" : "-west"}]
    return $side
}
if {$level eq "tfm_partition"} {
    set placements {
        *u_echo_bank_0* {R0 north}
        *u_echo_bank_1* {R0 north}
        *u_delay_table* {MX south}
        *u_slowness_table* {MX south}
    }
} else {
    set placements {
        u_partition_0 {R0 north-west}
        u_partition_1 {R0 north-east}
        u_partition_2 {MX south-west}
        u_partition_3 {MX south-east}
    }
}
dict for {pattern wanted} $placements {
    set inst [find_macro $pattern]
    if {$inst eq ""} {
        report orientation 0 "no macro matches $pattern"
        continue
    }
    lassign $wanted orient place
    set found [quadrant $inst]
    set passed [expr {[$inst getOrient] eq $orient && [string match $place* $found]}]
    report orientation $passed "[$inst getName]: [$inst getOrient] $found (wanted $orient $place)"
}

# channels between the partitions and from each partition to the die edge
if {$level eq "tfm_top"} {
    set boxes {}
    foreach index {0 1 2 3} {
        set inst [find_macro u_partition_$index]
        if {$inst eq ""} {
            report channel 0 "u_partition_$index is missing"
            continue
        }
        dict set boxes $index [corners [$inst getBBox]]
    }
    if {[dict size $boxes] == 4} {
        set gaps [dict create \
            "west edge to u_partition_0" [expr {[lindex [dict get $boxes 0] 0] - $die_x0}] \
            "u_partition_0 to u_partition_1" [expr {[lindex [dict get $boxes 1] 0] - [lindex [dict get $boxes 0] 2]}] \
            "u_partition_1 to east edge" [expr {$die_x1 - [lindex [dict get $boxes 1] 2]}] \
            "west edge to u_partition_2" [expr {[lindex [dict get $boxes 2] 0] - $die_x0}] \
            "u_partition_2 to u_partition_3" [expr {[lindex [dict get $boxes 3] 0] - [lindex [dict get $boxes 2] 2]}] \
            "u_partition_3 to east edge" [expr {$die_x1 - [lindex [dict get $boxes 3] 2]}] \
            "north edge to u_partition_0" [expr {$die_y1 - [lindex [dict get $boxes 0] 3]}] \
            "north edge to u_partition_1" [expr {$die_y1 - [lindex [dict get $boxes 1] 3]}] \
            "south edge to u_partition_2" [expr {[lindex [dict get $boxes 2] 1] - $die_y0}] \
            "south edge to u_partition_3" [expr {[lindex [dict get $boxes 3] 1] - $die_y0}]]
        dict for {gap width} $gaps {
            set width [um $width]
            report channel [expr {$width >= 0 && $width <= $channel_limit}] [format "%s %.2f um (at most %.0f)" $gap $width $channel_limit]
        }
    }
}

# pin sides
proc pin_side {term} {
    global die_x0 die_y0 die_x1 die_y1
    lassign [corners [$term getBBox]] x0 y0 x1 y1
    if {$x0 <= $die_x0} { return west }
    if {$x1 >= $die_x1} { return east }
    if {$y0 <= $die_y0} { return south }
    if {$y1 >= $die_y1} { return north }
    return inside
}
set signal_terms [lmap term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set term
}]
if {$level eq "tfm_partition"} {
    set sides {* south}
    set spans {}
} else {
    set sides {
        echo_* west core_clk west core_rst_n west
        image_* east reg_* east host_clk east host_rst_n east
        test_mode south scan_en south scan_in* south scan_out* south scan_clk_* south
    }
    # west and east pins sit within the spine, test pins within the centre channel
    set north [find_macro u_partition_0]
    set south [find_macro u_partition_2]
    set east [find_macro u_partition_3]
    set spans {}
    if {$north ne "" && $south ne "" && $east ne ""} {
        set spine [list [[$south getBBox] yMax] [[$north getBBox] yMin]]
        set centre [list [[$south getBBox] xMax] [[$east getBBox] xMin]]
        set spans [list west [list y $spine] east [list y $spine] south [list x $centre]]
    }
}
set misplaced {}
set counted 0
foreach term $signal_terms {
    set name [$term getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} {
            set wanted $side
            break
        }
    }
    set found [pin_side $term]
    if {$wanted eq "" || $found ne $wanted} {
        lappend misplaced "$name on $found[expr {$wanted eq "" ? ", no side set" : ", wanted $wanted"}]"
        continue
    }
    if {[dict exists $spans $found]} {
        lassign [dict get $spans $found] axis range
        lassign [corners [$term getBBox]] x0 y0 x1 y1
        set low [expr {$axis eq "y" ? $y0 : $x0}]
        set high [expr {$axis eq "y" ? $y1 : $x1}]
        if {$low < [lindex $range 0] || $high > [lindex $range 1]} {
            lappend misplaced "$name on $found outside [format %.2f [um [lindex $range 0]]] to [format %.2f [um [lindex $range 1]]] um"
            continue
        }
    }
    incr counted
}
report pin_sides [expr {[llength $misplaced] == 0 && $counted > 0}] \
    "$counted of [llength $signal_terms] pins in place[expr {[llength $misplaced] ? ", first fault: [lindex $misplaced 0]" : ""}]"

# scan chains, traced from each scan input through buffers to the next scan data pin. Spare flops, named with
# the spare prefix, belong on no chain
set scan_flops {}
set spare_flops {}
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL" && [[$inst getMaster] findMTerm SCE] ne "NULL"} {
        if {[string match "$spare_prefix*" [$inst getName]]} {
            lappend spare_flops [$inst getName]
        } else {
            dict set scan_flops [$inst getName] 0
        }
    }
}
set chained_spares {}

proc scan_sinks {net out_name} {
    set sinks {}
    set ends 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach term [$net getBTerms] {
            if {[$term getName] eq $out_name} {
                incr ends
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend sinks $inst
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    list $sinks $ends
}

set lengths {}
set faults {}
set on_chain_excluded {}
set chains [dict get $target chains]
for {set chain 0} {$chain < $chains} {incr chain} {
    set bit [expr {[dict get $target first_chain] + $chain}]
    set in_term [$block findBTerm "scan_in\[$bit\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
        lappend faults "scan_in\[$bit\] is missing or open"
        continue
    }
    set out_name "scan_out\[$bit\]"
    set net [$in_term getNet]
    set length 0
    while {1} {
        lassign [scan_sinks $net $out_name] sinks ends
        if {[llength $sinks] == 0 && $ends == 1} {
            break
        }
        if {[llength $sinks] != 1} {
            lappend faults "chain $bit forks or breaks after $length flops"
            break
        }
        set flop [lindex $sinks 0]
        set name [$flop getName]
        if {[lsearch -exact $spare_flops $name] >= 0} {
            lappend chained_spares $name
            lappend faults "chain $bit passes the spare flop $name"
            break
        }
        if {![dict exists $scan_flops $name] || [dict get $scan_flops $name]} {
            lappend faults "chain $bit passes $name twice"
            break
        }
        dict set scan_flops $name 1
        incr length
        foreach pattern $exclude {
            if {[string match $pattern $name]} {
                lappend on_chain_excluded $name
            }
        }
        set output [$flop findITerm Q]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend faults "chain $bit stops at $name, whose Q is open"
            break
        }
        set net [$output getNet]
    }
    lappend lengths $length
}
if {[llength $lengths] == $chains && [llength $faults] == 0} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    report scan_chains [expr {$shortest > 0 && ($longest - $shortest) <= 0.05 * $longest}] \
        "$chains chains of $shortest to $longest flops (within 5%)"
} else {
    report scan_chains 0 "[llength $lengths] of $chains chains traced[expr {[llength $faults] ? ", [lindex $faults 0]" : ""}]"
}
set unchained [lmap {name seen} $scan_flops { if {$seen} continue; set name }]
report scan_flops [expr {[dict size $scan_flops] > 0 && [llength $unchained] == 0}] \
    "[expr {[dict size $scan_flops] - [llength $unchained]}] of [dict size $scan_flops] scan flops on a chain[expr {[llength $unchained] ? ", first left out: [lindex $unchained 0]" : ""}]"
report spare_flops [expr {[llength $chained_spares] == 0}] \
    "[llength $spare_flops] spare flops ($spare_prefix*) left off the chains[expr {[llength $chained_spares] ? ", [lindex $chained_spares 0] is on a chain" : ""}]"
set unmatched [lmap pattern $exclude {
    set hit 0
    foreach inst $cells {
        if {[string match $pattern [$inst getName]] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
            set hit 1
            break
        }
    }
    if {$hit} continue
    set pattern
}]
report scan_exclusion [expr {[llength $on_chain_excluded] == 0 && [llength $unmatched] == 0}] \
    "[llength $exclude] patterns[expr {[llength $on_chain_excluded] ? ", [lindex $on_chain_excluded 0] is on a chain" : ""}][expr {[llength $unmatched] ? ", $unmatched matches no flop" : ""}]"

# routing layers: the database's signal limit, the pins and wires on it, and the supply grid
set signal_limit [$tech findLayer [dict get $target signal_layer]]
set supply_limit [$tech findLayer [dict get $target supply_layer]]
set max_level [$block getMaxRoutingLayer]
set max_layer [expr {$max_level > 0 ? [$tech findRoutingLayer $max_level] : "NULL"}]
if {$max_layer eq "NULL"} {
    report routing_layers 0 "the database holds no signal routing layers"
} else {
    report routing_layers [expr {[$max_layer getRoutingLevel] == [$signal_limit getRoutingLevel]}] \
        "signals up to [$max_layer getName] (wanted [$signal_limit getName])"
}
set high {}
foreach term $signal_terms {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$signal_limit getRoutingLevel]} {
                lappend high "pin [$term getName] on [$layer getName]"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer [$box getTechLayer]
                if {[$layer getRoutingLevel] > [$supply_limit getRoutingLevel]} {
                    lappend high "supply [$net getName] on [$layer getName]"
                }
            }
        }
    }
}
report layer_use [expr {[llength $high] == 0}] \
    "pins within [$signal_limit getName], supply within [$supply_limit getName][expr {[llength $high] ? ", first fault: [lindex $high 0]" : ""}]"

set failed [llength [lsearch -all $results 0]]
puts "$level: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0 || [llength $results] == 0}]
