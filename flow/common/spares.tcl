# spare cells for metal-only changes: groups of gates with every input tied low and every output open,
# fixed in place and kept from every repair by dont_touch. Instances and nets take the prefix SPARE_PREFIX
set ::spare_prefix $::env(SPARE_PREFIX)

proc spare_dbu {um} {
  expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# free row segments at least width long, as {y orient x0 x1 site}
proc spare_row_spans {} {
  set block [ord::get_db_block]
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend spans [list [$box yMin] [$row getOrient] [$box xMin] [$box xMax] [$row getSpacing]]
  }
  lsort -integer -index 0 $spans
}

# boxes that no group may overlap: fixed cells, hard blockages and the macros with their halos
proc spare_obstacles {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# stacks of rows abutting one above the other that can hold a group of the given width and count of rows:
# {x0 x1 y_low orients site}
proc spare_row_stacks {width height rows} {
  set by_y {}
  foreach span [spare_row_spans] {
    dict lappend by_y [lindex $span 0] $span
  }
  set stacks {}
  foreach low [spare_row_spans] {
    lassign $low y orient x0 x1 site
    set open [list [list $x0 $x1 [list $orient]]]
    for {set level 1} {$level < $rows} {incr level} {
      set above [expr {$y + $level * $height}]
      set next {}
      if {[dict exists $by_y $above]} {
        foreach part $open {
          lassign $part a b orients
          foreach span [dict get $by_y $above] {
            set left [expr {max($a, [lindex $span 2])}]
            set right [expr {min($b, [lindex $span 3])}]
            if {$right - $left >= $width} {
              lappend next [list $left $right [concat $orients [list [lindex $span 1]]]]
            }
          }
        }
      }
      set open $next
    }
    foreach part $open {
      lassign $part a b orients
      if {$b - $a >= $width} {
        lappend stacks [list $a $b $y $orients $site]
      }
    }
  }
  return $stacks
}

# free stretches of [a, b] at row height y, clear of every obstacle
proc spare_free_stretches {a b y top obstacles} {
  set cuts {}
  foreach box $obstacles {
    lassign $box x0 y0 x1 y1
    if {$y1 <= $y || $y0 >= $top || $x1 <= $a || $x0 >= $b} continue
    lappend cuts [list $x0 $x1]
  }
  set stretches {}
  set start $a
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend stretches [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < $b} {
    lappend stretches [list $start $b]
  }
  return $stretches
}

# the place for a group nearest to a point, as {x y orients distance}, or nothing
proc spare_place_near {tx ty stacks width height rows obstacles} {
  set best {}
  set half_height [expr {$rows * $height / 2}]
  foreach stack $stacks {
    lassign $stack a b y orients site
    set dy [expr {abs($y + $half_height - $ty)}]
    if {$best ne "" && $dy >= [lindex $best 3]} continue
    foreach stretch [spare_free_stretches $a $b $y [expr {$y + $rows * $height}] $obstacles] {
      lassign $stretch x0 x1
      if {$x1 - $x0 < $width} continue
      set x [expr {min(max($tx - $width / 2, $x0), $x1 - $width)}]
      set x [expr {$a + (($x - $a) / $site) * $site}]
      if {$x < $x0} {
        incr x $site
      }
      if {$x + $width > $x1} continue
      set distance [expr {abs($x + $width / 2 - $tx) + $dy}]
      if {$best eq "" || $distance < [lindex $best 3]} {
        set best [list $x $y $orients $distance]
      }
    }
  }
  return $best
}

proc spare_box_distance {box x y} {
  lassign $box x0 y0 x1 y1
  expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}
}

# farthest row site from every group outline {x0 y0 x1 y1}, as {distance x y}. Along a row the distance to a
# group is taken as the least of three Vs, at its west end, middle and east end, which reads at most a quarter of
# its width high over the group and exactly beside it. The lower envelope of all Vs has its maxima at the row's
# ends and where neighbouring Vs cross
proc spare_farthest_site {boxes} {
  set block [ord::get_db_block]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set worst {-1 0 0}
  if {[llength $boxes] == 0} {
    set core [$block getCoreArea]
    return [list 1000000000 [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
  }
  foreach span [spare_row_spans] {
    lassign $span y orient x0 x1 site
    set row_y [expr {$y + $height / 2}]
    set first [expr {$x0 + $site / 2}]
    set last [expr {$x1 - $site / 2}]

    set vees {}
    foreach box $boxes {
      lassign $box gx0 gy0 gx1 gy1
      set a [expr {max(0, $gy0 - $row_y, $row_y - $gy1)}]
      lappend vees [list $gx0 $a] [list [expr {($gx0 + $gx1) / 2}] $a] [list $gx1 $a]
    }

    # Vs that lie wholly above another drop out
    set kept {}
    set best ""
    foreach vee [lsort -integer -index 0 $vees] {
      lassign $vee x a
      if {$best ne "" && $best + $x <= $a} continue
      lappend kept $vee
      if {$best eq "" || $a - $x < $best} {
        set best [expr {$a - $x}]
      }
    }
    set vees {}
    set best ""
    foreach vee [lreverse $kept] {
      lassign $vee x a
      if {$best ne "" && $best - $x <= $a} continue
      lappend vees $vee
      if {$best eq "" || $a + $x < $best} {
        set best [expr {$a + $x}]
      }
    }
    set vees [lreverse $vees]

    set candidates [list $first $last]
    foreach one [lrange $vees 0 end-1] two [lrange $vees 1 end] {
      set x [expr {([lindex $one 0] + [lindex $two 0] + [lindex $two 1] - [lindex $one 1]) / 2}]
      if {$x > $first && $x < $last} {
        set snapped [expr {$first + (($x - $first) / $site) * $site}]
        lappend candidates $snapped [expr {min($snapped + $site, $last)}]
      }
    }
    foreach x $candidates {
      set near ""
      foreach vee $vees {
        set d [expr {[lindex $vee 1] + abs($x - [lindex $vee 0])}]
        if {$near eq "" || $d < $near} {
          set near $d
        }
      }
      if {$near > [lindex $worst 0]} {
        set worst [list $near $x $row_y]
      }
    }
  }
  return $worst
}

# the cells of a group and their tie cells, shared out over a count of rows widest first, each into the row
# that is shortest so far: {width {row row ...}}, each row a list of cells from west to east
proc spare_group_plan {cells tie_cell tie_fanout rows} {
  set db [ord::get_db]
  set masters {}
  set inputs 0
  foreach {cell count} $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "no cell $cell for the spare groups"
    }
    for {set k 0} {$k < $count} {incr k} {
      lappend masters $master
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        incr inputs $count
      }
    }
  }
  set tie_master [$db findMaster $tie_cell]
  for {set k 0} {$k < ($inputs + $tie_fanout - 1) / $tie_fanout} {incr k} {
    lappend masters $tie_master
  }

  set lengths [lrepeat $rows 0]
  set plan [lrepeat $rows {}]
  foreach master [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]} }}} $masters] {
    set row 0
    for {set index 1} {$index < $rows} {incr index} {
      if {[lindex $lengths $index] < [lindex $lengths $row]} {
        set row $index
      }
    }
    lset plan $row [concat [lindex $plan $row] [list [$master getName]]]
    lset lengths $row [expr {[lindex $lengths $row] + [$master getWidth]}]
  }
  list [tcl::mathfunc::max {*}$lengths] $plan
}

# one group at x, y: every input of the group tied low, tie cells taken in turn
proc spare_make_group {index x y orients height plan tie_cell tie_fanout} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set counts {}
  set insts {}
  set ties {}
  set row_y $y
  foreach row $plan orient $orients {
    set cursor $x
    foreach cell $row {
      set number [expr {[dict exists $counts $cell] ? [dict get $counts $cell] : 0}]
      dict set counts $cell [expr {$number + 1}]
      set inst [odb::dbInst_create $block [$db findMaster $cell] "$::spare_prefix${index}_${cell}_$number"]
      $inst setOrient $orient
      $inst setLocation $cursor $row_y
      $inst setPlacementStatus FIRM
      incr cursor [[$inst getMaster] getWidth]
      if {$cell eq $tie_cell} {
        lappend ties $inst
      } else {
        lappend insts $inst
      }
    }
    incr row_y $height
  }

  set nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block "$::spare_prefix${index}_tie_[llength $nets]"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    lappend nets $net
  }
  set k 0
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $nets [expr {$k % [llength $nets]}]]
        incr k
      }
    }
  }
  if {$k > [llength $nets] * $tie_fanout} {
    error "spare group $index ties $k inputs with [llength $nets] cells"
  }

  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst [concat $insts $ties] {
    $inst setDoNotTouch 1
  }
}

# a group of the fewest rows that has a place within limit of a point, or else the nearest: {box orients plan distance}
proc spare_choose {tx ty shapes height obstacles limit} {
  set chosen {}
  foreach shape $shapes {
    lassign $shape rows width plan stacks
    set place [spare_place_near $tx $ty $stacks $width $height $rows $obstacles]
    if {$place eq ""} continue
    lassign $place x y orients distance
    set found [list [list $x $y [expr {$x + $width}] [expr {$y + $rows * $height}]] $orients $plan $distance]
    if {$distance <= $limit} {
      return $found
    }
    if {$chosen eq "" || $distance < [lindex $chosen 3]} {
      set chosen $found
    }
  }
  return $chosen
}

# groups on a staggered grid over the core, pitch_x apart in each grid row and pitch_y between grid rows, each at
# the free place nearest its grid point, in two rows where they fit and in more where the rows are narrow. A group
# then goes to the farthest row site until every site lies within reach, and last every group that the others
# can spare is left out, the most crowded first. Returns the number of groups
proc insert_spares {cells tie_cell tie_fanout pitch_x_um pitch_y_um reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set shapes {}
  foreach rows {2 3 4 5 6 7 8} {
    lassign [spare_group_plan $cells $tie_cell $tie_fanout $rows] width plan
    set stacks [spare_row_stacks $width $height $rows]
    if {[llength $stacks]} {
      lappend shapes [list $rows $width $plan $stacks]
    }
  }
  if {[llength $shapes] == 0} {
    error "no stack of rows can hold a spare group"
  }
  set obstacles [spare_obstacles]

  set core [$block getCoreArea]
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set columns [expr {max(1, int(ceil($core_width / double([spare_dbu $pitch_x_um]))))}]
  set grid_rows [expr {max(1, int(ceil($core_height / double([spare_dbu $pitch_y_um]))))}]
  # an odd count of grid rows starts and ends on a row whose points reach the core's corners
  if {$grid_rows % 2 == 0} {
    incr grid_rows
  }
  set step_x [expr {$core_width / double($columns)}]
  set step_y [expr {$core_height / double($grid_rows)}]
  set points {}
  for {set j 0} {$j < $grid_rows} {incr j} {
    set y [expr {round([$core yMin] + ($j + 0.5) * $step_y)}]
    if {$j % 2 == 0} {
      for {set i 0} {$i <= $columns} {incr i} {
        lappend points [list [expr {round([$core xMin] + $i * $step_x)}] $y]
      }
    } else {
      for {set i 0} {$i < $columns} {incr i} {
        lappend points [list [expr {round([$core xMin] + ($i + 0.5) * $step_x)}] $y]
      }
    }
  }

  # a grid point inside a keep-out gives no group, unless a free place lies within half the finer pitch
  set snap_limit [expr {min([spare_dbu $pitch_x_um], [spare_dbu $pitch_y_um]) / 2}]
  set reach [spare_dbu $reach_um]
  set groups {}
  set far ""
  while {1} {
    if {[llength $points]} {
      lassign [lindex $points 0] tx ty
      set points [lrange $points 1 end]
      set limit $snap_limit
    } else {
      set boxes [lmap group $groups { lindex $group 0 }]
      lassign [spare_farthest_site $boxes] far sx sy
      if {$far <= $reach} break

      # the new group goes from that site towards the nearest group, by at most nine tenths of the reach and
      # half the way, so that it covers the site and the most of the gap
      set tx $sx
      set ty $sy
      set nearest ""
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set cx [expr {($x0 + $x1) / 2}]
        set cy [expr {($y0 + $y1) / 2}]
        set d [expr {abs($cx - $sx) + abs($cy - $sy)}]
        if {$d > 0 && ($nearest eq "" || $d < [lindex $nearest 0])} {
          set nearest [list $d $cx $cy]
        }
      }
      if {$nearest ne ""} {
        lassign $nearest d cx cy
        set share [expr {min(0.9 * $reach, $d / 2.0) / $d}]
        set tx [expr {round($sx + $share * ($cx - $sx))}]
        set ty [expr {round($sy + $share * ($cy - $sy))}]
      }
      set limit [expr {min($snap_limit, $reach - 1)}]
    }

    if {$far eq ""} {
      # grid points take groups of the fewest rows alone, so that narrow rows get only what their reach needs
      set chosen [spare_choose $tx $ty [lrange $shapes 0 0] $height $obstacles $limit]
      if {$chosen eq "" || [lindex $chosen 3] > $limit} continue
    } else {
      set chosen [spare_choose $tx $ty $shapes $height $obstacles $limit]
      if {$chosen eq "" || [spare_box_distance [lindex $chosen 0] $sx $sy] > $reach} {
        set chosen [spare_choose $sx $sy $shapes $height $obstacles $limit]
      }
      if {$chosen eq "" || [spare_box_distance [lindex $chosen 0] $sx $sy] > $reach} {
        error [format "no place for a spare group within reach of the row site at %.2f %.2f um" \
          [expr {double($sx) / $dbu}] [expr {double($sy) / $dbu}]]
      }
    }
    lassign $chosen box orients plan
    lappend obstacles $box
    lappend groups [list $box $orients $plan]
  }

  # groups left out, the nearest to another first
  set removed 1
  while {$removed} {
    set removed 0
    set crowding {}
    foreach group $groups {
      lassign [lindex $group 0] x0 y0 x1 y1
      set nearest ""
      foreach other $groups {
        if {$other eq $group} continue
        lassign [lindex $other 0] u0 v0 u1 v1
        set d [expr {abs($x0 + $x1 - $u0 - $u1) + abs($y0 + $y1 - $v0 - $v1)}]
        if {$nearest eq "" || $d < $nearest} {
          set nearest $d
        }
      }
      lappend crowding [list $nearest $group]
    }
    foreach entry [lsort -integer -index 0 $crowding] {
      set group [lindex $entry 1]
      set others [lsearch -all -inline -not -exact $groups $group]
      if {[llength $others] == 0} break
      if {[lindex [spare_farthest_site [lmap other $others { lindex $other 0 }]] 0] <= $reach} {
        set groups $others
        set removed 1
      }
    }
  }

  # numbered from south-west to north-east
  set index 0
  foreach group [lsort -command {apply {{a b} {
    set order [expr {[lindex $a 0 1] - [lindex $b 0 1]}]
    expr {$order ? $order : [lindex $a 0 0] - [lindex $b 0 0]}
  }}} $groups] {
    lassign $group box orients plan
    spare_make_group $index [lindex $box 0] [lindex $box 1] $orients $height $plan $tie_cell $tie_fanout
    incr index
  }
  lassign [spare_farthest_site [lmap group $groups { lindex $group 0 }]] far tx ty
  puts [format "spare groups: %d, farthest row site %.1f um from a group at %.2f %.2f um" $index \
    [expr {double($far) / $dbu}] [expr {double($tx) / $dbu}] [expr {double($ty) / $dbu}]]
  return $index
}

proc spare_insts {} {
  lmap inst [[ord::get_db_block] getInsts] {
    if {![string match "$::spare_prefix*" [$inst getName]]} continue
    set inst
  }
}

# every spare tied, open, fixed and under dont_touch; returns the faults
proc spare_faults {tie_fanout} {
  set faults {}
  foreach inst [spare_insts] {
    set name [$inst getName]
    set tie 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set tie 0
      }
    }
    if {![$inst isDoNotTouch]} {
      lappend faults "$name lacks dont_touch"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || ![string match "$::spare_prefix*" [$net getName]]} {
          lappend faults "$name/$pin is not tied"
        }
      } elseif {!$tie} {
        if {$net ne "NULL"} {
          lappend faults "$name/$pin drives [$net getName]"
        }
      } elseif {$net eq "NULL"} {
        lappend faults "$name/$pin ties nothing"
      } elseif {![$net isDoNotTouch]} {
        lappend faults "[$net getName] lacks dont_touch"
      } elseif {[llength [$net getITerms]] - 1 > $tie_fanout} {
        lappend faults "$name/$pin ties [expr {[llength [$net getITerms]] - 1}] pins, above $tie_fanout"
      }
    }
  }
  return $faults
}

# each group holds the cells asked for, and every spare stands where the list written at its creation puts it
proc check_spares {cells tie_fanout reference} {
  set insts [spare_insts]
  if {[llength $insts] == 0} {
    error "no spare cells"
  }
  set faults [spare_faults $tie_fanout]

  set groups {}
  set length [string length $::spare_prefix]
  foreach inst $insts {
    set group [lindex [split [string range [$inst getName] $length end] _] 0]
    dict incr groups "$group [[$inst getMaster] getName]"
  }
  set indices [lsort -unique -dictionary [lmap key [dict keys $groups] { lindex $key 0 }]]
  foreach group $indices {
    foreach {cell count} $cells {
      set found [expr {[dict exists $groups "$group $cell"] ? [dict get $groups "$group $cell"] : 0}]
      if {$found != $count} {
        lappend faults "group $group holds $found $cell, not $count"
      }
    }
  }

  set file [open $reference]
  set wanted {}
  while {[gets $file line] >= 0} {
    if {[string match #* $line]} continue
    dict set wanted [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst $insts {
    set name [$inst getName]
    lassign [$inst getLocation] x y
    set now [list [[$inst getMaster] getName] [format %.3f [expr {double($x) / $dbu}]] \
      [format %.3f [expr {double($y) / $dbu}]] [$inst getOrient]]
    if {![dict exists $wanted $name]} {
      lappend faults "$name is not in $reference"
    } elseif {[dict get $wanted $name] ne $now} {
      lappend faults "$name is now $now, was [dict get $wanted $name]"
    }
  }
  if {[dict size $wanted] != [llength $insts]} {
    lappend faults "[dict size $wanted] spares in $reference, [llength $insts] in the design"
  }

  if {[llength $faults]} {
    error "[llength $faults] spare faults, first: [lindex $faults 0]"
  }
  puts "spare cells: [llength $insts] in [llength $indices] groups, tied, open, fixed and untouched"
  return [llength $insts]
}

# instance, cell, x and y in um, orientation
proc write_spares {file stage} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set list [open $file w]
  puts $list "# spare cells, generated by the $stage stage of the layout flow: instance cell x_um y_um orientation"
  foreach pair [lsort -dictionary -index 0 [lmap inst [spare_insts] { list [$inst getName] $inst }]] {
    set inst [lindex $pair 1]
    lassign [$inst getLocation] x y
    puts $list [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
  }
  close $list
  return $file
}
