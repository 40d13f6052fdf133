source flow/common/libraries.tcl
read_db $::env(STAGE_INPUT).odb
set ::clock_tree_built 1

# input arcs start at the pin, as in the func views, so the driving cell is left out
set mode $::env(VIEW_MODE)
set channel [open $::env(VIEW_SDC)]
set text [read $channel]
close $channel
set dropped [regsub -all -line {^set_driving_cell .*$} $text "# set_driving_cell left out of the timing view" text]
if {$dropped != 1} {
    error "$::env(VIEW_SDC) has $dropped set_driving_cell lines, where the view leaves out exactly one"
}
set view_sdc $::env(STAGE_OUTPUT)_${mode}_$::env(CORNER).sdc
set channel [open $view_sdc w]
puts -nonewline $channel $text
close $channel
read_sdc $view_sdc
source $::env(FLOW_RC)
read_spef $::env(SPEF)

write_timing_model -library_name tfm_top_${mode}_$::env(CORNER) $::env(STAGE_OUTPUT)_${mode}_$::env(CORNER).lib
