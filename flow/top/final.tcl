source flow/top/modes.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl
read_modes

# fill cells, without decaps, which break the Metal1 spacing rule
filler_placement $::env(FILL_CELLS)
source flow/common/supplies.tcl
check_placement -verbose
check_macros
check_supplies {VDD VSS}
source flow/common/spares.tcl
check_spares $::env(SPARE_CELLS) $::env(SPARE_TIE_FANOUT) $::env(SPARE_LIST)
write_spares $::env(STAGE_OUTPUT)_spares.txt final

# extraction drops the router's patches, so the database is written first
write_verilog $::env(STAGE_OUTPUT).v
write_sdc -mode func $::env(STAGE_OUTPUT).sdc
source flow/common/save_stage.tcl

# parasitics of each corner, with the spread of the kit's other rule sets on capacitance
extract_parasitics -ext_model_file $::env(RC_RULES)
set raw $::env(STAGE_OUTPUT)_nominal.spef
write_spef $raw
set source [open $raw]
set text [read $source]
close $source
file delete $raw
foreach {corner scale} $::env(SPEF_SCALES) {
    set spef [open $::env(VIEW_STEM)_$corner.spef w]
    puts -nonewline $spef [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
    close $spef
}
unset text
foreach {mode sdc} $::top_modes {
    foreach corner {slow fast} {
        read_spef -corner ${mode}_$corner $::env(VIEW_STEM)_$corner.spef
    }
}
report_modes $::env(STAGE_OUTPUT)_timing.txt
