source flow/common/open_corners.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# clock tree
# leaves hold 8 sinks at most, which is the library's fanout limit, and skew is bounded so the builder spends none on timing
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(STAGE_OUTPUT)_tree.txt

# port budgets follow the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports {test_mode scan_en}]

# repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
source flow/common/supplies.tcl
check_placement -verbose

estimate_parasitics -placement
report_stage_timing $::env(STAGE_OUTPUT)_timing.txt

source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
