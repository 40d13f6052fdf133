source flow/common/libraries.tcl
read_db $::env(STAGE_INPUT).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)
read_spef $::env(STAGE_OUTPUT)_$::env(CORNER).spef

# the view keeps the scan arcs, which the top times in its test modes
unset_case_analysis [get_ports {test_mode scan_en}]

write_timing_model -library_name tfm_partition_$::env(CORNER) $::env(STAGE_OUTPUT)_$::env(CORNER).lib
if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_OUTPUT).lef
}


# the top must bring every input within INPUT_MAX_TRANSITION and load every output no more than its group's budget
# (BOUNDARY_SDC), so the view carries both as pin limits in place of the port buffers' own, and the top's repair
# meets them
set budget {}
set file [open $::env(BOUNDARY_SDC)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^set_load ([0-9.]+) \[get_ports (\S+)\]$} $line -> load pattern]} {
    lappend budget $pattern $load
  }
}
close $file
set transition_limit $::env(INPUT_MAX_TRANSITION)
set view $::env(STAGE_OUTPUT)_$::env(CORNER).lib
set file [open $view]
set lines [split [read $file] "\n"]
close $file
set pin ""
set direction ""
set bounded_inputs 0
set bounded_outputs 0
set output {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    set direction ""
  } elseif {[regexp {^\s*direction\s*:\s*(\w+)\s*;} $line -> direction]} {
  } elseif {$direction eq "input" && $pin ne "clk" && [regexp {^(\s*)max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> indent value]} {
    if {$value > $transition_limit} {
      set line "${indent}max_transition : $transition_limit;"
    }
    incr bounded_inputs
  } elseif {$direction eq "output" && [regexp {^(\s*)max_capacitance\s*:\s*([0-9.eE+-]+)\s*;} $line -> indent value]} {
    set limit ""
    foreach {pattern load} $budget {
      if {[string match $pattern $pin]} {
        if {$limit ne ""} {
          error "$pin is in more than one output group of $::env(BOUNDARY_SDC)"
        }
        set limit $load
      }
    }
    if {$limit eq ""} {
      error "$pin is in no output group of $::env(BOUNDARY_SDC)"
    }
    if {$value > $limit} {
      set line "${indent}max_capacitance : $limit;"
    }
    incr bounded_outputs
  }
  lappend output $line
}
set inputs 0
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    incr inputs
  }
}
set outputs [llength [all_outputs]]
if {$bounded_inputs != $inputs || $bounded_outputs != $outputs} {
  error "the view bounds $bounded_inputs of $inputs inputs and $bounded_outputs of $outputs outputs"
}
set file [open $view w]
puts -nonewline $file [join $output "\n"]
close $file
puts "input transition bound $transition_limit ns on $bounded_inputs pins, output loads bounded on $bounded_outputs pins"
