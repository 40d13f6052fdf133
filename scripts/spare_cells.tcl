set level $::env(LEVEL)
set database $::env(DATABASE)
set prefix $::env(SPARE_PREFIX)
set wanted_cells $::env(SPARE_CELLS)
set tie_cell $::env(SPARE_TIE)
set tie_fanout $::env(SPARE_TIE_FANOUT)
set reach_um $::env(SPARE_REACH)
set share_limit $::env(SPARE_SHARE_LIMIT)
set keepouts $::env(KEEPOUT)
set listed $::env(SPARE_LIST)

foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
source scripts/check_open.tcl

proc box_of {inst} {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlaps {a b} {
    expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
          [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# cells of the level: placed standard cells, less fill, decap, tap, end cap and antenna cells
set counted 0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr counted
    if {[string match "$prefix*" [$inst getName]]} {
        lappend spares $inst
    }
}

# groups, by the number after the prefix
set groups {}
foreach inst $spares {
    set rest [string range [$inst getName] [string length $prefix] end]
    if {![regexp {^([0-9]+)_} $rest -> group]} {
        report naming 0 "[$inst getName] names no group"
        continue
    }
    dict lappend groups $group $inst
}
set group_faults {}
dict for {group insts} $groups {
    set found {}
    foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
    }
    foreach {cell count} $wanted_cells {
        set have [expr {[dict exists $found $cell] ? [dict get $found $cell] : 0}]
        if {$have != $count} {
            lappend group_faults "group $group holds $have $cell, not $count"
        }
    }
    dict for {cell have} $found {
        if {$cell ne $tie_cell && [lsearch -exact $wanted_cells $cell] < 0} {
            lappend group_faults "group $group holds $cell"
        }
    }
}
report groups [expr {[dict size $groups] > 0 && [llength $group_faults] == 0}] \
    "[dict size $groups] groups[expr {[llength $group_faults] ? ", [lindex $group_faults 0]" : ", each with its cells"}]"

# inputs tied low within the group, ties within the fanout limit, outputs open
set tie_faults {}
set open_faults {}
set touch_faults {}
set fixed_faults {}
set ties 0
foreach inst $spares {
    set name [$inst getName]
    set group [lindex [split [string range $name [string length $prefix] end] _] 0]
    if {![$inst isDoNotTouch]} {
        lappend touch_faults $name
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend fixed_faults "$name [$inst getPlacementStatus]"
    }
    set is_tie [expr {[[$inst getMaster] getName] eq $tie_cell}]
    if {$is_tie} {
        incr ties
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver eq "" || [[$driver getMaster] getName] ne $tie_cell || ![string match "$prefix${group}_*" [$driver getName]]} {
                lappend tie_faults "$pin is not tied by a $tie_cell of group $group"
            }
        } elseif {$is_tie} {
            if {$net eq "NULL"} {
                lappend tie_faults "$pin ties nothing"
                continue
            }
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
            if {$loads > $tie_fanout} {
                lappend tie_faults "$pin drives $loads pins, above $tie_fanout"
            }
            if {![$net isDoNotTouch]} {
                lappend touch_faults [$net getName]
            }
        } elseif {$net ne "NULL"} {
            lappend open_faults "$pin drives [$net getName]"
        }
    }
}
report ties [expr {[llength $spares] > 0 && [llength $tie_faults] == 0}] \
    "$ties tie cells, every input tied low in its group, at most $tie_fanout loads each[expr {[llength $tie_faults] ? ", first fault: [lindex $tie_faults 0]" : ""}]"
report outputs [expr {[llength $spares] > 0 && [llength $open_faults] == 0}] \
    "[expr {[llength $open_faults] ? "[llength $open_faults] driven, first [lindex $open_faults 0]" : "every output open"}]"
report dont_touch [expr {[llength $spares] > 0 && [llength $touch_faults] == 0}] \
    "[expr {[llength $touch_faults] ? "[llength $touch_faults] without, first [lindex $touch_faults 0]" : "every spare and tie net"}]"
report fixed [expr {[llength $spares] > 0 && [llength $fixed_faults] == 0}] \
    "[expr {[llength $fixed_faults] ? "[llength $fixed_faults] not fixed, first [lindex $fixed_faults 0]" : "every spare fixed"}]"

# no spare flop on a scan chain: scan data tied (above) and nothing on the output
set flops 0
set chained {}
foreach inst $spares {
    set data [$inst findITerm SCD]
    if {$data eq "NULL"} continue
    incr flops
    set output [$inst findITerm Q]
    set net [$data getNet]
    if {($output ne "NULL" && [$output getNet] ne "NULL") || $net eq "NULL" || ![string match "$prefix*" [$net getName]]} {
        lappend chained [$inst getName]
    }
}
report chains [expr {$flops > 0 && [llength $chained] == 0}] \
    "$flops spare flops[expr {[llength $chained] ? ", [lindex $chained 0] is joined to a chain" : ", none on a chain"}]"

# no timed path through a spare
read_sdc $::env(CHECK_SDC)
set spare_pins [get_pins -quiet -of_objects [get_cells -quiet "$prefix*"]]
if {[llength $spare_pins] == 0} {
    report timing 0 "no spare pins found in timing"
} else {
    with_output_to_variable paths { report_checks -through $spare_pins -unconstrained -format end }
    set found [regexp {No paths found} $paths]
    report timing $found "[expr {$found ? "no path through [llength $spare_pins] spare pins" : "a path passes a spare: [string range [string trim $paths] 0 200]"}]"
}

# placement: in rows, clear of the macros and their keep-outs, and where the final stage listed it
set rows [lmap row [$block getRows] { box_of $row }]
set zones {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach {pattern distance} $keepouts {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            set grow [expr {round($distance * $dbu)}]
            lassign [box_of $inst] x0 y0 x1 y1
            lappend zones [list [$inst getName] [list [expr {$x0 - $grow}] [expr {$y0 - $grow}] [expr {$x1 + $grow}] [expr {$y1 + $grow}]]]
            break
        }
    }
}
set place_faults {}
foreach inst $spares {
    set box [box_of $inst]
    set on_row 0
    foreach row $rows {
        if {[lindex $box 0] >= [lindex $row 0] && [lindex $box 2] <= [lindex $row 2] && [lindex $box 1] == [lindex $row 1]} {
            set on_row 1
            break
        }
    }
    if {!$on_row} {
        lappend place_faults "[$inst getName] is on no row"
    }
    foreach zone $zones {
        if {[overlaps $box [lindex $zone 1]]} {
            lappend place_faults "[$inst getName] lies in the keep-out of [lindex $zone 0]"
        }
    }
}
set list_faults {}
if {[catch {open $listed} file]} {
    lappend list_faults "no list $listed"
} else {
    set entries {}
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        dict set entries [lindex $line 0] [lrange $line 1 end]
    }
    close $file
    foreach inst $spares {
        lassign [$inst getLocation] x y
        set now [list [[$inst getMaster] getName] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]]
        if {![dict exists $entries [$inst getName]]} {
            lappend list_faults "[$inst getName] is not listed"
        } elseif {[dict get $entries [$inst getName]] ne $now} {
            lappend list_faults "[$inst getName] is listed as [dict get $entries [$inst getName]], is $now"
        }
    }
    if {[dict size $entries] != [llength $spares]} {
        lappend list_faults "[dict size $entries] listed, [llength $spares] in the layout"
    }
}
report placement [expr {[llength $spares] > 0 && [llength $place_faults] == 0}] \
    "[expr {[llength $place_faults] ? "[llength $place_faults] faults, first: [lindex $place_faults 0]" : "every spare on a row and clear of [llength $zones] keep-outs"}]"
report list [expr {[llength $spares] > 0 && [llength $list_faults] == 0}] \
    "[expr {[llength $list_faults] ? "[lindex $list_faults 0]" : "$listed names every spare where it stands"}]"

# reach: each row site's distance to the nearest group outline. The distance along a row changes by at most one
# site's width from site to site, so sites are read 32 apart and a stretch between two is read in full only where
# its bound passes the farthest site found so far
set outlines {}
dict for {group insts} $groups {
    set box [box_of [lindex $insts 0]]
    foreach inst $insts {
        lassign [box_of $inst] x0 y0 x1 y1
        set box [list [expr {min([lindex $box 0], $x0)}] [expr {min([lindex $box 1], $y0)}] \
            [expr {max([lindex $box 2], $x1)}] [expr {max([lindex $box 3], $y1)}]]
    }
    lappend outlines $box
}

proc nearest {x y} {
    global outlines
    set near ""
    foreach box $outlines {
        lassign $box x0 y0 x1 y1
        set d [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
        if {$near eq "" || $d < $near} {
            set near $d
        }
    }
    return $near
}

if {[llength $outlines] == 0} {
    report reach 0 "no groups"
} else {
    set stride 32
    set farthest {-1 0 0}
    set stretches {}
    set sites 0
    foreach row [$block getRows] {
        lassign [box_of $row] rx0 ry0 rx1 ry1
        set site [$row getSpacing]
        set count [$row getSiteCount]
        incr sites $count
        set y [expr {($ry0 + $ry1) / 2}]
        set first [expr {$rx0 + $site / 2}]
        set previous ""
        for {set k 0} {1} {incr k $stride} {
            if {$k >= $count} {
                set k [expr {$count - 1}]
            }
            set x [expr {$first + $k * $site}]
            set d [nearest $x $y]
            if {$d > [lindex $farthest 0]} {
                set farthest [list $d $x $y]
            }
            if {$previous ne ""} {
                lassign $previous pk pd
                if {$k - $pk > 1} {
                    lappend stretches [list [expr {($pd + $d + ($k - $pk) * $site) / 2.0}] $first $site $y $pk $k]
                }
            }
            set previous [list $k $d]
            if {$k == $count - 1} break
        }
    }
    foreach stretch [lsort -real -decreasing -index 0 $stretches] {
        lassign $stretch bound first site y from to
        if {$bound <= [lindex $farthest 0]} break
        for {set k [expr {$from + 1}]} {$k < $to} {incr k} {
            set x [expr {$first + $k * $site}]
            set d [nearest $x $y]
            if {$d > [lindex $farthest 0]} {
                set farthest [list $d $x $y]
            }
        }
    }
    lassign $farthest d x y
    report reach [expr {[um $d] <= $reach_um}] [format "farthest of %d row sites %.1f um from a group outline, at %.2f %.2f um (limit %.0f)" \
        $sites [um $d] [um $x] [um $y] $reach_um]
}

# share of the level's cells
set share [expr {$counted ? 100.0 * [llength $spares] / $counted : 100.0}]
report share [expr {[llength $spares] > 0 && $share <= $share_limit}] [format "%d spare cells (%d gates, %d ties) of %d cells, %.2f%% (limit %.1f%%)" \
    [llength $spares] [expr {[llength $spares] - $ties}] $ties $counted $share $share_limit]

set failed [llength [lsearch -all $results 0]]
puts "$level spares: [expr {[llength $results] - $failed}] passed, $failed failed"
exit [expr {$failed > 0 || [llength $results] == 0}]
