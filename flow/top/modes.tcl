foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_FAST_LIBS)] {
    read_liberty $lib
}
read_db $::env(STAGE_INPUT).odb
source $::env(FLOW_RC)
set_dont_use $::env(FLOW_DONT_USE)

# every mode that sign-off times, each at the slow and the fast corner, so that the tree and the repairs
# see the scan clocks behind the test clock muxes as well
set ::top_modes {}
foreach sdc $::env(MODE_SDCS) {
    set mode [lindex [split [file rootname [file tail $sdc]] _] end]
    read_sdc -mode $mode $sdc
    define_scene ${mode}_slow -mode $mode -liberty $::env(FLOW_LIBS)
    define_scene ${mode}_fast -mode $mode -liberty $::env(FLOW_FAST_LIBS)
    lappend ::top_modes $mode $sdc
}
set_mode func

# port budgets follow the tree, so each mode reads its constraints again once the tree stands
proc read_modes {} {
    set ::clock_tree_built 1
    foreach {mode sdc} $::top_modes {
        read_sdc -mode $mode $sdc
    }
    set_mode func
}

proc report_modes {file} {
    report_worst_slack -max -digits 3 > $file
    report_worst_slack -min -digits 3 >> $file
    report_tns -max -digits 3 >> $file
    report_tns -min -digits 3 >> $file
    foreach {mode sdc} $::top_modes {
        foreach corner {slow fast} {
            set scene ${mode}_$corner
            append_line $file "\nscene $scene"
            report_checks -scenes $scene -path_delay max -format slack_only -digits 3 >> $file
            report_checks -scenes $scene -path_delay min -format slack_only -digits 3 >> $file
            report_clock_latency -scenes $scene -include_internal_latency -digits 3 >> $file
        }
    }
    report_clock_skew -digits 3 >> $file
    report_checks -scenes func_slow -path_delay max -group_path_count 10 -format end -digits 3 >> $file
    foreach scene {func_fast shift_fast capture_fast} {
        report_checks -scenes $scene -path_delay min -group_path_count 5 -format end -digits 3 >> $file
    }
    report_checks -scenes func_slow -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $file
    report_checks -scenes func_fast -path_delay min -group_path_count 2 -fields {fanout capacitance slew} -digits 3 >> $file
    report_check_types -violators -max_slew -max_capacitance -max_fanout -digits 3 >> $file
    report_design_area >> $file
}
