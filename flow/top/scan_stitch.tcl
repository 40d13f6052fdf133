source flow/common/open_stage.tcl
source flow/common/scan.tcl

set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set exclude [concat $::env(SCAN_EXCLUDE) [list "$::env(SPARE_PREFIX)*"]]
set lengths [scan_stitch $::env(SCAN_CHAINS) scan_in scan_out $scan_cells $exclude sg13g2_buf_2 $::env(SCAN_TAIL_EXCLUDE)]
puts "scan chain lengths: $lengths"
source flow/common/supplies.tcl
source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
