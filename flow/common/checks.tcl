# the spare flops' clock pins are tied low, so the clock check leaves out the pins of instances named with
# spare_prefix and counts every other unclocked pin
proc check_constraints {{spare_prefix ""}} {
  set passed [check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -unconstrained_endpoints -loops \
    -generated_clocks -clock_gating]
  with_output_to_variable clock_report { check_setup -verbose -no_clock }
  set unclocked {}
  set spares 0
  foreach line [split $clock_report \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} continue
    if {$spare_prefix ne "" && [string match "$spare_prefix*" $pin]} {
      incr spares
      continue
    }
    lappend unclocked $pin
  }
  if {$spares} {
    puts "spare clock pins held low: $spares"
  }
  if {[llength $unclocked]} {
    puts "unclocked register pins: [llength $unclocked], first [lindex $unclocked 0]"
    set passed 0
  }
  if {!$passed} {
    error "the constraints leave ports, clocks or endpoints untimed"
  }
}

proc check_supplies {nets} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins are not connected, first [lindex $open 0]"
  }
  foreach net $nets {
    check_power_grid -net $net
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is not fixed in place"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] >= [$second getId]} continue
      set a [$first getBBox]
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  if {[llength $faults]} {
    error "illegal macro placement: [join $faults {; }]"
  }
  return [llength $macros]
}
