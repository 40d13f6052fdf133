source flow/common/open_stage.tcl

source flow/common/supplies.tcl
set_voltage_domain -name CORE -power VDD -ground VSS

# spine grid, with a ring whose north and south sides take the supply taps
define_pdn_grid -name top -voltage_domains CORE
add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $::env(RING_WIDTH) -spacings 5.0 -core_offsets 3.0
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal1 -width 4.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid top -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 straps are the supply pins, so the top only drops vias onto them
define_pdn_grid -name partition -macro -cells tfm_partition -grid_over_boundary -halo 1.0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# image buffers: Metal5 straps across the Metal4 supply pins
define_pdn_grid -name image_buffer -macro -cells $::env(IMAGE_BUFFER_MASTER) -grid_over_boundary -halo 2.0
add_pdn_stripe -grid image_buffer -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid image_buffer -layers {Metal4 Metal5}
add_pdn_connect -grid image_buffer -layers {Metal5 TopMetal1}

# the partitions own TopMetal1 over their outline, so the spine straps stop at their edges
set block [ord::get_db_block]
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
set fences {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tfm_partition"} continue
    set box [$inst getBBox]
    lappend fences [odb::dbObstruction_create $block $top_metal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
pdngen
foreach fence $fences {
    odb::dbObstruction_destroy $fence
}

# supply taps: three a rail on each of the north and south sides of the TopMetal2 ring
set top_metal2 [[ord::get_db_tech] findLayer TopMetal2]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set tap_file [open $::env(STAGE_OUTPUT)_taps.txt w]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set north {}
    set south {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $top_metal2 || [$box getWireShapeType] ne "RING"} continue
            if {$north eq "" || [$box yMin] > [$north yMin]} { set north $box }
            if {$south eq "" || [$box yMin] < [$south yMin]} { set south $box }
        }
    }
    if {$north eq "" || $south eq ""} {
        error "no TopMetal2 ring of $net_name for the supply taps"
    }
    set index 0
    foreach side [list $north $south] {
        foreach share {1 3 5} {
            set x [expr {[$die xMin] + [$die dx] * $share / 6}]
            set half [expr {[$side getDY] / 2}]
            set y [expr {([$side yMin] + [$side yMax]) / 2}]
            set term [odb::dbBTerm_create $net "${net_name}_tap_$index"]
            $term setSigType [$net getSigType]
            $term setIoType INOUT
            set pin [odb::dbBPin_create $term]
            odb::dbBox_create $pin $top_metal2 [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
            $pin setPlacementStatus FIRM
            puts $tap_file [format "%s TopMetal2 %.2f %.2f" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr index
        }
    }
}
close $tap_file

source flow/common/checks.tcl
check_supplies {VDD VSS}

source flow/common/save_stage.tcl
