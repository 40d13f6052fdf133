foreach lef $::env(FLOW_LEFS) {
  read_lef $lef
}
source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)

# outline
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]

# tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set halo $::env(MACRO_HALO)

proc find_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no macro matches $pattern"
}

proc site_floor {x} {
  expr {0.48 * floor($x / 0.48 + 1e-6)}
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# echo banks along the north edge, pins facing south into the logic
set bank_0 [find_macro *u_echo_bank_0*]
set bank_1 [find_macro *u_echo_bank_1*]
lassign [macro_size $bank_0] bank_width bank_height
set bank_y [expr {$core_top - $bank_height}]
place_macro -macro_name [$bank_0 getName] -orientation R0 -exact -location [list $core_left $bank_y]
place_macro -macro_name [$bank_1 getName] -orientation R0 -exact -location [list [site_floor [expr {$core_right - $bank_width}]] $bank_y]

# tables at the south-east corner, mirrored so their pins face north
set delay_table [find_macro *u_delay_table*]
set slowness_table [find_macro *u_slowness_table*]
lassign [macro_size $delay_table] delay_width delay_height
lassign [macro_size $slowness_table] slowness_width slowness_height
set delay_x [site_floor [expr {$core_right - $delay_width}]]
set slowness_x [site_floor [expr {$delay_x - $halo - $slowness_width}]]
place_macro -macro_name [$delay_table getName] -orientation MX -exact -location [list $delay_x $core_bottom]
place_macro -macro_name [$slowness_table getName] -orientation MX -exact -location [list $slowness_x $core_bottom]

foreach inst [list $bank_0 $bank_1 $delay_table $slowness_table] {
  $inst setPlacementStatus FIRM
}

# rows stop a halo short of every macro, which keeps its pins reachable
cut_rows -halo_width_x $halo -halo_width_y $halo

# ports along the west part of the south edge, in the order of the interfaces
set port_order {
  echo_data[*] echo_valid
  tx_delay_in_data[*] tx_delay_in_valid tx_delay_out_data[*] tx_delay_out_valid
  partial_sum[*] partial_valid
  ctrl_valid ctrl_op[*] ctrl_element[*] ctrl_solve_busy ctrl_solve_issued ctrl_sum_busy ctrl_sum_released
  cfg_valid cfg_write cfg_addr[*] cfg_wdata[*] cfg_rdata[*] cfg_rvalid
  bist_enable bist_write bist_read bist_addr[*] bist_background bist_clear bist_fail[*]
  test_mode scan_en scan_in[*] scan_out[*]
  rst_n clk
}
set ports {}
foreach pattern $port_order {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  lappend ports {*}[lsort -dictionary $names]
}
if {[llength $ports] != [llength [get_ports *]]} {
  error "[expr {[llength [get_ports *]] - [llength $ports]}] ports have no place in the pin order"
}

set pin_left [expr {$core_left + 2.0}]
set pin_right [expr {$slowness_x - $halo}]
set pin_step [expr {($pin_right - $pin_left) / ([llength $ports] - 1)}]
if {$pin_step < 0.96} {
  error "pin step of $pin_step um on the south edge is too tight"
}
set x $pin_left
set index 0
foreach port $ports {
  set layer [expr {$index % 2 ? "Metal4" : "Metal2"}]
  place_pin -pin_name $port -layer $layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + $pin_step}]
  incr index
}

# utilization of the free core
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set macro_area 0.0
foreach inst [list $bank_0 $bank_1 $delay_table $slowness_table] {
  lassign [macro_size $inst] width height
  set macro_area [expr {$macro_area + $width * $height}]
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set report [open $::env(STAGE_OUTPUT)_utilization.txt w]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um2 %.0f" $core_area]
puts $report [format "macro_um2 %.0f" $macro_area]
puts $report [format "cell_um2 %.0f" $cell_area]
puts $report [format "utilization_pct %.1f" $utilization]
close $report

source flow/common/save_stage.tcl
