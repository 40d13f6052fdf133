source flow/common/open_stage.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source flow/common/save_stage.tcl
