source flow/common/open_stage.tcl
source flow/common/scan.tcl

# scan twins, and the set-reset flop scans already
set scan_cells {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_sdfbbp_1 sg13g2_sdfbbp_1
}
set swapped [scan_swap $scan_cells scan_en $::env(SCAN_EXCLUDE)]
puts "scan flops: $swapped"
source flow/common/supplies.tcl

source flow/common/save_stage.tcl
