name,figure,value
tfm_partition,bench_delay_cycles,72
tfm_partition,bench_shift_end_ns,12304
tfm_partition,bench_shift_start_ns,284
tfm_partition,bench_shot_cycles,4106
tfm_partition,bench_solve_end_ns,529424
tfm_partition,bench_solve_start_ns,294224
tfm_partition,cell_area_um2,396310
tfm_partition,core_area_um2,948902
tfm_partition,die_area_um2,1.60314e+06
tfm_partition,excepted_endpoints,0
tfm_partition,exceptions,6
tfm_partition,hold_slack_ns,0.099367
tfm_partition,period_ns,10
tfm_partition,power_mw,18.6719
tfm_partition,setup_slack_ns,0.361899
tfm_partition,synth_cells,18259
tfm_partition,timed_endpoints,24837
tfm_partition,wire_length_um,1.26083e+06
tfm_top,bench_delay_cycles,72
tfm_top,bench_shift_end_ns,12304
tfm_top,bench_shift_start_ns,284
tfm_top,bench_shot_cycles,4106
tfm_top,bench_solve_end_ns,529424
tfm_top,bench_solve_start_ns,294224
tfm_top,cell_area_um2,200181
tfm_top,core_area_um2,7.82612e+06
tfm_top,die_area_um2,8.17387e+06
tfm_top,excepted_endpoints,8714
tfm_top,exceptions,19
tfm_top,hold_slack_ns,0.125825
tfm_top,max_delays_ns,30
tfm_top,period_ns,10
tfm_top,power_mw,80.9427
tfm_top,setup_slack_ns,2.11325
tfm_top,synth_cells,7050
tfm_top,timed_endpoints,17695
tfm_top,wire_length_um,1.67036e+06
