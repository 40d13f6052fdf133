source flow/common/open_stage.tcl
source flow/common/scan.tcl

set scan_cells {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfbbp_1}
set lengths [scan_stitch $::env(SCAN_CHAINS) scan_in scan_out $scan_cells $::env(SCAN_EXCLUDE) sg13g2_buf_2 \
    $::env(SCAN_TAIL_EXCLUDE)]
puts "scan chain lengths: $lengths"
source flow/common/supplies.tcl

source flow/common/save_stage.tcl
