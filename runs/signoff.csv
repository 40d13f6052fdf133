name,figure,value
tfm_partition,bench_delay_cycles,72
tfm_partition,bench_shift_end_ns,12304
tfm_partition,bench_shift_start_ns,284
tfm_partition,bench_shot_cycles,4106
tfm_partition,bench_solve_end_ns,519184
tfm_partition,bench_solve_start_ns,283984
tfm_partition,cell_area_um2,391987
tfm_partition,core_area_um2,948902
tfm_partition,die_area_um2,1.60314e+06
tfm_partition,excepted_endpoints,0
tfm_partition,exceptions,6
tfm_partition,hold_slack_ns,0.11345
tfm_partition,period_ns,10
tfm_partition,power_mw,25.9338
tfm_partition,setup_slack_ns,0.617014
tfm_partition,synth_cells,17997
tfm_partition,timed_endpoints,24795
tfm_partition,wire_length_um,1.23675e+06
