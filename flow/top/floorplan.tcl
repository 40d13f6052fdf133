foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
source flow/common/libraries.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_RC)

# die and rows: two partitions and the spine between them, stacked on the row grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite CoreSite]
    if {$site ne "NULL"} break
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set partition_master [[ord::get_db] findMaster tfm_partition]
set partition_width [expr {double([$partition_master getWidth]) / $dbu}]
set partition_height [expr {double([$partition_master getHeight]) / $dbu}]
set margin $::env(CORE_MARGIN)
set rows [expr {int(ceil((2 * $partition_height + $::env(SPINE_HEIGHT)) / $row_height - 1e-6))}]
set die_width $::env(DIE_WIDTH)
set die_height [expr {round((2 * $margin + $rows * $row_height) * $dbu) / double($dbu)}]
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts [format "die %.2f x %.2f um" $die_width $die_height]

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc snap {value step origin} {
    expr {$origin + round(($value - $origin) / $step) * $step}
}

# partitions in the four corners of the core, port edges on the spine
set partitions [lsort -dictionary [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfm_partition"} continue
    $inst getName
}]]
if {[llength $partitions] != 4} {
    error "expected four tfm_partition instances, found [llength $partitions]"
}
set west_x $core_x0
set east_x [snap [expr {$core_x1 - $partition_width}] $site_width $core_x0]
set south_y $core_y0
set north_y [snap [expr {$core_y1 - $partition_height}] $row_height $core_y0]
if {$east_x + $partition_width > $core_x1} {
    set east_x [expr {$east_x - $site_width}]
}
if {$north_y + $partition_height > $core_y1} {
    set north_y [expr {$north_y - $row_height}]
}
set channel [expr {$east_x - $west_x - $partition_width}]
set spine_y0 [expr {$south_y + $partition_height}]
set spine_y1 $north_y
puts "partitions [format %.2f $partition_width] x [format %.2f $partition_height] um,\
      centre channel [format %.2f $channel] um, spine [format %.2f $spine_y0] to [format %.2f $spine_y1] um"
if {$channel < 0 || $spine_y1 - $spine_y0 < 100} {
    error "the partitions do not fit the die"
}
place_macro -macro_name [lindex $partitions 0] -location [list $west_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $partitions 1] -location [list $east_x $north_y] -orientation R0 -exact
place_macro -macro_name [lindex $partitions 2] -location [list $west_x $south_y] -orientation MX -exact
place_macro -macro_name [lindex $partitions 3] -location [list $east_x $south_y] -orientation MX -exact

# image buffers along the north side of the spine, east of the accumulator
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
    if {![string equal $::env(IMAGE_BUFFER_MASTER) [[$inst getMaster] getName]]} continue
    $inst getName
}]]
if {[llength $buffers] != 2} {
    error "expected two image buffers, found [llength $buffers]"
}
set partition_halo $::env(PARTITION_HALO)
set buffer_halo $::env(IMAGE_BUFFER_HALO)
set master [[$block findInst [lindex $buffers 0]] getMaster]
set buffer_width [expr {double([$master getWidth]) / $dbu}]
set buffer_height [expr {double([$master getHeight]) / $dbu}]
set buffer_y [snap [expr {$spine_y1 - $partition_halo - $buffer_halo - $buffer_height}] $row_height $core_y0]
set buffer_x [snap [expr {$core_x1 - $::env(IMAGE_BUFFER_EAST_GAP) - 2 * $buffer_width - 2 * $buffer_halo}] $site_width $core_x0]
foreach name $buffers {
    place_macro -macro_name $name -location [list $buffer_x $buffer_y] -orientation R0 -exact
    set buffer_x [snap [expr {$buffer_x + $buffer_width + 2 * $buffer_halo}] $site_width $core_x0]
}

# keep-outs, which cut_rows takes from each macro's halo
foreach name [concat $partitions $buffers] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set halo [expr {[lsearch $partitions $name] >= 0 ? $partition_halo : $buffer_halo}]
    set grow [expr {round($halo * $dbu)}]
    odb::dbBox_create $inst $grow $grow $grow $grow
}
source flow/common/checks.tcl
check_macros
cut_rows -halo_width_x $partition_halo -halo_width_y $partition_halo -row_min_width 10

# pins: echo and core clock west, image, registers and host clock east, test south in the centre channel
set pin_margin 10.0
set west_echo [get_ports {echo_tdata[*] echo_tvalid echo_tlast echo_tready}]
set_io_pin_constraint -pin_names [concat [get_ports {core_clk core_rst_n}] $west_echo] \
    -region "left:[expr {$spine_y0 + $pin_margin}]-[expr {$spine_y1 - $pin_margin}]"
set_io_pin_constraint -pin_names [get_ports {image_* reg_* host_clk host_rst_n}] \
    -region "right:[expr {$spine_y0 + $pin_margin}]-[expr {$spine_y1 - $pin_margin}]"
set_io_pin_constraint -pin_names [get_ports {test_mode scan_en scan_in[*] scan_out[*] scan_clk_*}] \
    -region "bottom:[expr {$west_x + $partition_width + $site_width}]-[expr {$east_x - $site_width}]"
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4}

source flow/common/save_stage.tcl
