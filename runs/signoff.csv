name,figure,value
occ_bank,bench_commit_interval_cycles,9
occ_bank,bench_commit_interval_under_mrq_stall_cycles,9
occ_bank,bench_cycles,11794
occ_bank,bench_random_order_commit_interval_cycles,9
occ_bank,bench_single_bank_north_commit_interval_cycles,35
occ_bank,bench_single_bank_south_commit_interval_cycles,40
occ_bank,cell_area_um2,5455.41
occ_bank,core_area_um2,15407
occ_bank,die_area_um2,15950.1
occ_bank,excepted_endpoints,0
occ_bank,exceptions,2
occ_bank,hold_slack_ns,0.006859
occ_bank,period_ns,1
occ_bank,power_mw,47.6425
occ_bank,setup_slack_ns,0.042373
occ_bank,synth_cells,22914
occ_bank,timed_endpoints,39282
occ_bank,wire_length_um,304228
occ_bank_revb,bench_commit_interval_cycles,9
occ_bank_revb,bench_commit_interval_under_mrq_stall_cycles,9
occ_bank_revb,bench_cycles,11794
occ_bank_revb,bench_random_order_commit_interval_cycles,9
occ_bank_revb,bench_single_bank_north_commit_interval_cycles,35
occ_bank_revb,bench_single_bank_south_commit_interval_cycles,40
occ_bank_revb,cell_area_um2,5455.47
occ_bank_revb,cells_touched,51
occ_bank_revb,core_area_um2,15407
occ_bank_revb,die_area_um2,15950.1
occ_bank_revb,excepted_endpoints,0
occ_bank_revb,exceptions,2
occ_bank_revb,hold_slack_ns,0.006177
occ_bank_revb,period_ns,0.952
occ_bank_revb,power_mw,49.4003
occ_bank_revb,setup_slack_ns,0.015919
occ_bank_revb,synth_cells,22914
occ_bank_revb,timed_endpoints,39282
occ_bank_revb,wire_length_um,304233
occ_validator,bench_commit_interval_cycles,9
occ_validator,bench_commit_interval_under_mrq_stall_cycles,9
occ_validator,bench_cycles,11794
occ_validator,bench_random_order_commit_interval_cycles,9
occ_validator,bench_single_bank_north_commit_interval_cycles,35
occ_validator,bench_single_bank_south_commit_interval_cycles,40
occ_validator,cell_area_um2,18304.7
occ_validator,core_area_um2,252888
occ_validator,die_area_um2,252888
occ_validator,excepted_endpoints,498
occ_validator,exceptions,23
occ_validator,hold_slack_ns,0.011316
occ_validator,max_delays_ns,16
occ_validator,multicycles,19
occ_validator,period_ns,1
occ_validator,power_mw,435.397
occ_validator,setup_slack_ns,0.02542
occ_validator,synth_cells,43772
occ_validator,timed_endpoints,96902
occ_validator,wire_length_um,2.38782e+06
occ_validator_revb,bench_commit_interval_cycles,9
occ_validator_revb,bench_commit_interval_under_mrq_stall_cycles,9
occ_validator_revb,bench_cycles,11794
occ_validator_revb,bench_random_order_commit_interval_cycles,9
occ_validator_revb,bench_single_bank_north_commit_interval_cycles,35
occ_validator_revb,bench_single_bank_south_commit_interval_cycles,40
occ_validator_revb,cell_area_um2,18308
occ_validator_revb,cells_touched,236
occ_validator_revb,core_area_um2,252888
occ_validator_revb,die_area_um2,252888
occ_validator_revb,excepted_endpoints,498
occ_validator_revb,exceptions,23
occ_validator_revb,hold_slack_ns,0.011315
occ_validator_revb,max_delays_ns,15.952
occ_validator_revb,multicycles,19
occ_validator_revb,period_ns,0.952
occ_validator_revb,power_mw,452.183
occ_validator_revb,setup_slack_ns,0.012148
occ_validator_revb,synth_cells,43772
occ_validator_revb,timed_endpoints,96902
occ_validator_revb,wire_length_um,2.38791e+06
