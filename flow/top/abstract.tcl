source flow/common/libraries.tcl
read_db $::env(STAGE_INPUT).odb
set ::clock_tree_built 1

# a test mode's view: input arcs start at the pin, as in the func views, so the driving cell is left out
if {[info exists ::env(VIEW_MODE)]} {
    set channel [open $::env(VIEW_SDC)]
    set text [read $channel]
    close $channel
    set dropped [regsub -all -line {^set_driving_cell .*$} $text "# set_driving_cell left out of the timing view" text]
    if {$dropped != 1} {
        error "$::env(VIEW_SDC) has $dropped set_driving_cell lines, where the view leaves out exactly one"
    }
    set view $::env(VIEW_MODE)_$::env(CORNER)
    set channel [open $::env(STAGE_OUTPUT)_$view.sdc w]
    puts -nonewline $channel $text
    close $channel
    read_sdc $::env(STAGE_OUTPUT)_$view.sdc
} else {
    set view $::env(CORNER)
    read_sdc $::env(FLOW_SDC)
}
source $::env(FLOW_RC)
read_spef $::env(SPEF)

write_timing_model -library_name tfm_top_$view $::env(STAGE_OUTPUT)_$view.lib
if {[info exists ::env(VIEW_MODE)] || $::env(CORNER) ne "slow"} {
    exit
}
set lef $::env(STAGE_OUTPUT).lef
write_abstract_lef -bloat_occupied_layers $lef

# the blockage over TopMetal2 leaves each supply tap free from its die edge, with the layer's spacing beside
# it, so that a chip's TopMetal2 wire can come in straight to the tap
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set spacing [$layer getSpacing]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set die_x1 [$die xMax]
set die_y1 [$die yMax]
set holes {}
foreach net_name {VDD VSS} {
    foreach pin [[$block findBTerm $net_name] getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] ne $layer} continue
            if {[$box yMin] == $die_y0} {
                lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] south [$box yMax]]
            } elseif {[$box yMax] == $die_y1} {
                lappend holes [list [expr {[$box xMin] - $spacing}] [expr {[$box xMax] + $spacing}] north [$box yMin]]
            } else {
                error "supply pin $net_name at [$box xMin] [$box yMin] does not reach the north or south edge"
            }
        }
    }
}
if {[llength $holes] != 12} {
    error "[llength $holes] supply taps on TopMetal2, where the top has 12"
}

# the blockage in vertical slices between the holes' sides, each from the top of the south hole to the
# bottom of the north hole that it lies in
set cuts [list $die_x0 $die_x1]
foreach hole $holes {
    lappend cuts [lindex $hole 0] [lindex $hole 1]
}
set cuts [lsort -integer -unique $cuts]
set slices {}
foreach x0 [lrange $cuts 0 end-1] x1 [lrange $cuts 1 end] {
    set bottom $die_y0
    set top $die_y1
    foreach hole $holes {
        lassign $hole hole_x0 hole_x1 side end
        if {$hole_x0 >= $x1 || $hole_x1 <= $x0} continue
        if {$side eq "south"} { set bottom [expr {max($bottom, $end)}] } else { set top [expr {min($top, $end)}] }
    }
    if {[llength $slices] && [lrange [lindex $slices end] 2 3] eq [list $bottom $top] && [lindex $slices end 1] == $x0} {
        lset slices end 1 $x1
    } else {
        lappend slices [list $x0 $x1 $bottom $top]
    }
}
set rects ""
foreach slice $slices {
    lassign $slice x0 x1 y0 y1
    append rects [format "     RECT  %s %s %s %s ;\n" {*}[lmap value [list $x0 $y0 $x1 $y1] {
        string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .
    }]]
}

set channel [open $lef]
set text [read $channel]
close $channel
set whole [format "    LAYER TopMetal2 ;\n     RECT  0 0 %s %s ;\n" \
    [string trimright [string trimright [format %.3f [expr {double($die_x1) / $dbu}]] 0] .] \
    [string trimright [string trimright [format %.3f [expr {double($die_y1) / $dbu}]] 0] .]]
if {[string first $whole $text] < 0} {
    error "the abstract has no TopMetal2 blockage over the whole die"
}
set channel [open $lef w]
puts -nonewline $channel [string map [list $whole "    LAYER TopMetal2 ;\n$rects"] $text]
close $channel
puts "TopMetal2 blockage in [llength $slices] rectangles around [llength $holes] supply taps"
