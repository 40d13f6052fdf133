proc words {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

set top [words SYNTH_TOP]
set out_dir [words SYNTH_OUT_DIR]
file mkdir $out_dir $out_dir/stages

set_thread_count [words SYNTH_THREADS]

# libraries
foreach lib [words SYNTH_LIBS] {
  read_liberty $lib
}
read_lef -tech [words SYNTH_TECH_LEF]
set_dont_use [words SYNTH_DONT_USE]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# design
set_design_rules -same_polarity -no_loops
set_register_policy keep
set_keep_registers
set rtl_options [list -top $top]
foreach box [words SYNTH_BLACKBOXES] {
  lappend rtl_options -blackbox $box
}
foreach folder [words SYNTH_INCLUDES] {
  lappend rtl_options -include $folder
}
read_rtl {*}$rtl_options {*}[words SYNTH_FILES]
link_design $top

read_sdc -read_dir /opt/signoff [words SYNTH_SDC]

# clock gates come from the rtl only, and one that a constant enables must stay too
set clock_gates [get_cells -hierarchical -quiet *u_gate]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

synthesize -effort medium -stages $out_dir/stages

report_results > $out_dir/synth_results.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
report_estimate > $out_dir/synth_estimate.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
write_netlist $out_dir/synth.v

# cell counts, macros aside
set cells 0
set cell_area 0.0
set buffers 0
set ties 0
set registers 0
foreach cell [get_cells *] {
  if {[get_property $cell is_macro]} continue
  incr cells
  set cell_area [expr {$cell_area + [get_property $cell area]}]
  if {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[string match sg13g2_tie* [get_property $cell ref_name]]} {
    incr ties
  }
}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    incr registers
  }
}
set report [open $out_dir/synth_counts.txt w]
puts $report "cells $cells"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "cells_without_buffers_and_ties [expr {$cells - $buffers - $ties}]"
puts $report "registers $registers"
puts $report [format "cell_area_um2 %.0f" $cell_area]
close $report
