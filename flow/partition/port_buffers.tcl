proc box_center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getSigType] eq "SIGNAL"} {
      lappend ports [list $bterm {*}[box_center [$bterm getBBox]]]
    }
  }
  lsort -integer -index 1 $ports
}

# slots for one buffer at each output, from west to east: every port takes, among the rows that can still reach
# it within reach, the place that ends furthest west, which leaves the most room for the ports east of it.
# Returns {port x y orient} in database units, or nothing if some port finds no place
proc slots_within {cell reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [box_center [[$master findMTerm X] getBBox]] pin_x pin_y
  set core_bottom [[$block getCoreArea] yMin]

  set lanes {}
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    if {$y - $core_bottom > $reach} continue
    set site [$row getSpacing]
    set offset_y [expr {[$row getOrient] in {R0 MY N FN} ? $pin_y : $height - $pin_y}]
    lappend lanes [list $x [expr {$x + [$row getSiteCount] * $site}] [expr {$y + $offset_y}] $y $site [$row getOrient]]
  }
  set fronts [lmap lane $lanes { lindex $lane 0 }]

  set slots {}
  foreach port [output_ports] {
    lassign $port bterm px py
    set best {}
    set index -1
    foreach lane $lanes front $fronts {
      incr index
      lassign $lane first last lane_y row_y site orient
      set slack [expr {$reach - abs($lane_y - $py)}]
      if {$slack < 0} continue
      set x [expr {max($front, $px - $slack - $pin_x)}]
      set x [expr {$first + (($x - $first + $site - 1) / $site) * $site}]
      if {$x + $width > $last} continue
      set far [manhattan [list [expr {$x + $pin_x}] $lane_y] [list $px $py]]
      if {$far > $reach} continue
      if {$best eq "" || $x + $width < [lindex $best 0] || ($x + $width == [lindex $best 0] && $far < [lindex $best 1])} {
        set best [list [expr {$x + $width}] $far $index $x $row_y $orient]
      }
    }
    if {$best eq ""} {
      return {}
    }
    lassign $best end far index x y orient
    lset fronts $index $end
    lappend slots [list [$bterm getName] $x $y $orient $index [expr {$px - $pin_x}]]
  }

  # then, east to west in each row, every buffer slides east towards its port as far as the next one lets it
  set ends [lmap lane $lanes { lindex $lane 1 }]
  set placed {}
  foreach slot [lsort -integer -decreasing -index 1 $slots] {
    lassign $slot port x y orient index ideal
    lassign [lindex $lanes $index] first last lane_y row_y site
    set east [expr {min(max($x, $ideal), [lindex $ends $index] - $width)}]
    set x [expr {max($x, $first + (($east - $first) / $site) * $site)}]
    lset ends $index $x
    lappend placed [list $port $x $y $orient]
  }
  return [lsort -integer -index 1 $placed]
}

# the tightest plan, in steps of 0.1 um, up to the rule's reach
proc port_slots {cell reach_um} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set step [expr {$dbu / 10}]
  for {set reach $step} {$reach <= round($reach_um * $dbu)} {incr reach $step} {
    set slots [slots_within $cell $reach]
    if {[llength $slots]} {
      return $slots
    }
  }
  error "no plan puts a $cell within $reach_um um of every output port"
}

proc fix_in_slot {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

# every other load stays with the old driver, which then drives the buffer as well. The port keeps a net of its
# own name, since a netlist that names another net so can't be read beside the SPEF
proc buffer_port {port cell x y orient} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set inner [$bterm getNet]
  regsub -all {[\[\]]} $port _ name
  set name [string trimright $name _]
  $inner rename ${name}_inner
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set net [odb::dbNet_create $block $port]
  $bterm disconnect
  $bterm connect $net
  [$inst findITerm A] connect $inner
  [$inst findITerm X] connect $net
  fix_in_slot $inst $x $y $orient
  $net setDoNotTouch 1
  return $inst
}

# every output is driven by one cell, which drives the port alone, with its output pin within reach of the
# port's pin. Writes the table and returns the ports that break the rule
proc port_buffer_faults {cell reach_um {table ""}} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set faults {}
  set rows {}
  foreach port [output_ports] {
    lassign $port bterm px py
    set net [$bterm getNet]
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { incr loads }
    }
    if {[llength $drivers] != 1 || $loads || [llength [$net getBTerms]] != 1} {
      lappend faults [$bterm getName]
      lappend rows [format "%s - - - - - -" [$bterm getName]]
      continue
    }
    set driver [lindex $drivers 0]
    set inst [$driver getInst]
    set far [expr {[manhattan [box_center [$driver getBBox]] [list $px $py]] / double($dbu)}]
    if {[[$inst getMaster] getName] ne $cell || $far > $reach_um} {
      lappend faults [$bterm getName]
    }
    set input_net [[$inst findITerm A] getNet]
    lassign [$inst getLocation] x y
    lappend rows [format "%s %s %s %s %.2f %.2f %.2f" [$bterm getName] [$inst getName] [[$inst getMaster] getName] \
      [expr {$input_net eq "NULL" ? "-" : [$input_net getName]}] $far [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  if {$table ne ""} {
    set report [open $table w]
    puts $report "# generated by the final stage (flow/partition/final.tcl): port buffer cell input_net distance_um x_um y_um"
    puts $report "# distance from the buffer's output pin to the port's pin, centre to centre; reach $reach_um um"
    puts $report [join $rows \n]
    close $report
  }
  return $faults
}

proc check_port_buffers {cell reach_um {table ""}} {
  set faults [port_buffer_faults $cell $reach_um $table]
  if {[llength $faults]} {
    error "[llength $faults] outputs are not driven alone by a $cell within $reach_um um, first [lindex $faults 0]"
  }
}
