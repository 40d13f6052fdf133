set database $::env(DATABASE)
set taps_file $::env(TAPS)
set config $::env(SIGNOFF_CONFIG)

# the damage of a bad case is made after the database is read, so it may use block, tech and dbu
source scripts/check_open.tcl
set die [$block getDieArea]

# each partition's TopMetal1 pin meets a top strap of its net at both ends of the outline
set pin_layer [$tech findLayer TopMetal1]
set unjoined {}
set pins_seen 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set outline [$inst getBBox]
    set dx [[$inst getMaster] getWidth]
    foreach net_name {VDD VSS} {
        set mterm [[$inst getMaster] findMTerm $net_name]
        if {$mterm eq "NULL"} continue
        set spans {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne $pin_layer} continue
                set x0 [$box xMin]
                set x1 [$box xMax]
                if {[$inst getOrient] in {MY R180}} {
                    lassign [list [expr {$dx - $x1}] [expr {$dx - $x0}]] x0 x1
                }
                dict set spans "[expr {[$outline xMin] + $x0}] [expr {[$outline xMin] + $x1}]" 1
            }
        }
        set ends {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $pin_layer} continue
                if {[$box yMin] == [$outline yMax]} { dict set ends "[$box xMin] [$box xMax] north" 1 }
                if {[$box yMax] == [$outline yMin]} { dict set ends "[$box xMin] [$box xMax] south" 1 }
            }
        }
        foreach span [dict keys $spans] {
            incr pins_seen
            foreach end {north south} {
                if {![dict exists $ends "$span $end"]} {
                    lappend unjoined "[$inst getName] $net_name at x [um [lindex $span 0]] um, $end end"
                }
            }
        }
    }
}
report supply_joins [expr {$pins_seen > 0 && [llength $unjoined] == 0}] \
    "$pins_seen partition supply pins, [llength $unjoined] ends without a top strap[expr {[llength $unjoined] ? ": [lindex $unjoined 0]" : ""}]"

# one pin a net, each of its TopMetal2 shapes a tap that reaches the north or south edge, three on each
set tap_layer [$tech findLayer TopMetal2]
set pin_faults {}
set pin_boxes {}
foreach net_name {VDD VSS} {
    set term [$block findBTerm $net_name]
    if {$term eq "NULL"} {
        lappend pin_faults "no pin $net_name"
        continue
    }
    set count {north 0 south 0}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $tap_layer} {
                lappend pin_faults "$net_name has a shape on [[$box getTechLayer] getName]"
                continue
            }
            lappend pin_boxes $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {[$box yMax] == [$die yMax]} {
                dict incr count north
            } elseif {[$box yMin] == [$die yMin]} {
                dict incr count south
            } else {
                lappend pin_faults [format "%s tap at x %.2f um reaches neither the north nor the south edge" \
                    $net_name [um [$box xMin]]]
            }
        }
    }
    if {[dict get $count north] != 3 || [dict get $count south] != 3} {
        lappend pin_faults "$net_name has [dict get $count north] taps on the north edge and [dict get $count south] on the south edge"
    }
}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND} && [$term getName] ni {VDD VSS}} {
        lappend pin_faults "supply pin [$term getName] besides VDD and VSS"
    }
}
report supply_pins [expr {[llength $pin_faults] == 0}] \
    "[expr {[llength $pin_boxes] / 2}] taps on TopMetal2[expr {[llength $pin_faults] ? ", [lindex $pin_faults 0]" : ", each reaching its edge"}]"

# the grid stage's taps stand on the pins and are the drop analysis's sources
set sources {}
set taps {}
set tap_faults {}
if {[catch {open $config} channel]} {
    lappend tap_faults "cannot read $config"
} else {
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net_name points]} {
            foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]} $points] {
                lappend sources [format "%s %s %.2f %.2f" $net_name $layer $x $y]
            }
        }
    }
    close $channel
}
if {[catch {open $taps_file} channel]} {
    lappend tap_faults "cannot read $taps_file"
} else {
    foreach line [split [string trim [read $channel]] "\n"] {
        if {![regexp {^(VDD|VSS) (\w+) ([-0-9.]+) ([-0-9.]+)$} $line -> net_name layer x y]} {
            lappend tap_faults "unreadable line '$line' in $taps_file"
            continue
        }
        lappend taps [format "%s %s %.2f %.2f" $net_name $layer $x $y]
        set on_pin 0
        foreach {pin_net box} $pin_boxes {
            lassign $box x0 y0 x1 y1
            set px [expr {round($x * $dbu)}]
            set py [expr {round($y * $dbu)}]
            if {$pin_net eq $net_name && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
                set on_pin 1
            }
        }
        if {!$on_pin} {
            lappend tap_faults "tap $net_name at $x $y lies on no pin of its net"
        }
    }
    close $channel
}
foreach tap [lsort $taps] {
    if {$tap ni $sources} { lappend tap_faults "tap $tap is no source" }
}
foreach source [lsort $sources] {
    if {$source ni $taps} { lappend tap_faults "source $source is no tap" }
}
report supply_taps [expr {[llength $taps] == 12 && [llength $tap_faults] == 0}] \
    "[llength $taps] taps in $taps_file, [llength $sources] sources in $config[expr {[llength $tap_faults] ? ", [lindex $tap_faults 0]" : ""}]"

set failed [llength [lsearch -all $results 0]]
puts "supply: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0 || [llength $results] == 0}]
