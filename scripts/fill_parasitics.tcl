foreach file [concat $::env(CHECK_LIBS) $::env(CHECK_DATABASE) $::env(CHECK_RC_RULES)] {
  if {![file isfile $file]} {
    error "no file $file"
  }
}
set fill_list $::env(CHECK_FILL)
if {![file isfile $fill_list]} {
  error "CHECK_FILL: no file '$fill_list'"
}

# read both corners' libraries, as the final stage does: the extraction depends on the libraries loaded, and
# with the slow ones alone some of the partition's couplings land on other nodes than in the flow's SPEF
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[$block getDbUnitsPerMicron] != 1000} {
  error "the database has [$block getDbUnitsPerMicron] units a micron, the fill list 1000"
}

# fill list
set device_layers {Activ GatPoly}
set metal_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
set die [$block getDieArea]
set boxes {}
set expected [dict create]
set device_count 0
set channel [open $fill_list]
set number 0
while {[gets $channel line] >= 0} {
  incr number
  if {![regexp {^(\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} $line -> layer x1 y1 x2 y2] || $x1 >= $x2 || $y1 >= $y2} {
    error "$fill_list:$number: not a fill box: '$line'"
  }
  if {$layer in $device_layers} {
    incr device_count
    continue
  }
  if {$layer ni $metal_layers || [$tech findLayer $layer] eq "NULL"} {
    error "$fill_list:$number: unknown layer $layer"
  }
  if {$x1 < [$die xMin] || $y1 < [$die yMin] || $x2 > [$die xMax] || $y2 > [$die yMax]} {
    error "$fill_list:$number: box outside the die of [$block getName]: '$line'"
  }
  lappend boxes $layer $x1 $y1 $x2 $y2
  dict incr expected $layer
}
close $channel
if {$number == 0} {
  error "$fill_list holds no fill"
}

# fill as a grounded special net
# the database is read without its fill, and every tile becomes a special wire of a grounded net. Grounded fill
# gives each net at least the capacitance that floating fill would, so these parasitics bound the fill's load from
# above; they are no extraction of the floating fill itself
# the router's extraction counts a database's own fill too, which would count these tiles twice
if {[llength [$block getFills]]} {
  error "$::env(CHECK_DATABASE) holds fill of its own"
}
if {![llength $boxes]} {
  error "$fill_list holds no metal fill"
}
if {[$block findNet FILL] ne "NULL"} {
  error "[$block getName] already has a net FILL"
}
set net [odb::dbNet_create $block FILL]
$net setSpecial
$net setSigType GROUND
set swire [odb::dbSWire_create $net ROUTED]
foreach {layer x1 y1 x2 y2} $boxes {
  odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 FILLWIRE
}
set added [dict create]
foreach box [$swire getWires] {
  dict incr added [[$box getTechLayer] getName]
}
set total 0
foreach layer $metal_layers {
  set count [expr {[dict exists $added $layer] ? [dict get $added $layer] : 0}]
  set wanted [expr {[dict exists $expected $layer] ? [dict get $expected $layer] : 0}]
  puts [format "fill %-9s %7d boxes" $layer $count]
  if {$count != $wanted} {
    error "$layer: $count fill boxes added, $wanted listed"
  }
  incr total $count
}
if {$total != [llength $boxes] / 5} {
  error "$total fill boxes added, [expr {[llength $boxes] / 5}] listed"
}
puts "fill: $total boxes as special wires of FILL, $device_count device boxes skipped, list $fill_list"

# parasitics as the final stage extracts them
extract_parasitics -ext_model_file $::env(CHECK_RC_RULES)
set raw $::env(CHECK_SPEF_STEM)_nominal.spef
write_spef $raw
set source [open $raw]
set text [read $source]
close $source
file delete $raw
foreach {corner scale} $::env(CHECK_SPEF_SCALES) {
  if {[regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled] != 1} {
    error "the extraction's SPEF holds no '*C_UNIT 1 PF'"
  }
  set spef [open $::env(CHECK_SPEF_STEM)_$corner.spef w]
  puts -nonewline $spef $scaled
  close $spef
  puts "parasitics $corner: $::env(CHECK_SPEF_STEM)_$corner.spef, capacitance unit $scale pF"
}
