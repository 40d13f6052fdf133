proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc is_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc drop_unloaded_tie {net} {
  if {$net eq "NULL"} return
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads || [llength [$net getBTerms]] || [llength $drivers] != 1} return
  set driver [lindex $drivers 0]
  if {[is_tie $driver]} {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
}

# a swapped flop keeps its instance name, which the equivalence check pairs by.
# a cell that cell_map takes to itself is a scan flop already and only gets the enable
proc scan_swap {cell_map enable_port exclude} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [port_net $enable_port]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $cell_map $master_name]} continue
    set name [$inst getName]
    if {[matches_any $name $exclude]} continue

    set scan_name [dict get $cell_map $master_name]
    if {$scan_name ne $master_name} {
      set scan_master [$db findMaster $scan_name]
      if {$scan_master eq "NULL"} {
        error "no cell $scan_name"
      }
      set connections {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          lappend connections [[$iterm getMTerm] getName] $net
        }
      }
      set status [$inst getPlacementStatus]
      set orient [$inst getOrient]
      lassign [$inst getLocation] x y
      odb::dbInst_destroy $inst
      set inst [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
      }
      if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
      }
    }

    set enable [$inst findITerm SCE]
    set old_net [$enable getNet]
    $enable connect $enable_net
    drop_unloaded_tie $old_net
    incr swapped
  }
  return $swapped
}

# north through the west half of a stripe, south through the east half
proc scan_order {stripe bin_height} {
  set by_x [lsort -integer -index 1 $stripe]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] north [list 1 0] {
    set bins {}
    foreach flop $part {
      dict lappend bins [expr {[lindex $flop 2] / $bin_height}] $flop
    }
    set keys [lsort -integer [dict keys $bins]]
    if {!$north} {
      set keys [lreverse $keys]
    }
    set east 1
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bins $key]]
      if {!$east} {
        set row [lreverse $row]
      }
      lappend order {*}[lmap flop $row { lindex $flop 0 }]
      set east [expr {!$east}]
    }
  }
  return $order
}

# chain i takes stripe i of the placed scan flops from west to east, and a new buffer
# drives out_port[i] in place of the tie cell that held it low. A flop that matches tail_exclude
# never ends a chain: the last flop of the chain that does not match moves to the end
proc scan_stitch {chain_count in_port out_port scan_cells exclude buffer_cell {tail_exclude {}}} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_cells} continue
    if {[matches_any [$inst getName] $exclude]} continue
    if {![$inst isPlaced]} {
      error "[$inst getName] is not placed"
    }
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  if {$count < $chain_count} {
    error "only $count scan flops for $chain_count chains"
  }

  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $count / $chain_count}]
    set last [expr {($chain + 1) * $count / $chain_count - 1}]
    set order [scan_order [lrange $flops $first $last] [expr {2 * $row_height}]]
    if {[matches_any [[lindex $order end] getName] $tail_exclude]} {
      set tail ""
      for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![matches_any [[lindex $order $index] getName] $tail_exclude]} {
          set tail $index
          break
        }
      }
      if {$tail eq ""} {
        error "every flop of chain $chain matches $tail_exclude, so none can end it"
      }
      set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    }

    set previous [port_net "$in_port\[$chain\]"]
    foreach inst $order {
      set data [$inst findITerm SCD]
      set old_net [$data getNet]
      $data connect $previous
      drop_unloaded_tie $old_net
      set previous [output_net $inst Q]
    }

    set out_net [port_net "$out_port\[$chain\]"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        if {![is_tie $driver]} {
          error "$out_port\[$chain\] is driven by [$driver getName], not by a tie cell"
        }
        odb::dbInst_destroy $driver
      }
    }
    set buffer [odb::dbInst_create $block $buffer_master "${out_port}_buffer_$chain"]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $previous
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $out_net
      }
    }
    lassign [[lindex $order end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend lengths [llength $order]
  }
  return $lengths
}
