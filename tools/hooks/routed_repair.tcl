# repair on extracted wires, which keeps hold margin into the memories
repair_routed_timing -setup_margin $::env(SETUP_MARGIN) -hold_margin $::env(HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RC_RULES)] \
  -route_args [list -or_seed $::env(ROUTE_SEED) -output_drc $::env(STAGE_OUTPUT)_drc.rpt]
