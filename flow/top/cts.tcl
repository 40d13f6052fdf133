source flow/top/modes.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

# clock tree over all modes
# leaves hold 8 sinks at most, which is the library's fanout limit. The partitions' clock pins count with the
# insertion delay that their views give, so their registers line up with the top's
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $::env(STAGE_OUTPUT)_tree.txt
read_modes

# repair at both corners in every mode
# scan_en and test_mode are constant in each mode, so their trees are built only when case ports are asked for
estimate_parasitics -placement
repair_design -case_ports -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
source flow/common/supplies.tcl
check_placement -verbose

estimate_parasitics -placement
report_modes $::env(STAGE_OUTPUT)_timing.txt

source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)

source flow/common/save_stage.tcl
