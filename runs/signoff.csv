name,figure,value
nosing_exu,bench_branch_redirect_cycles,4
nosing_exu,bench_cycles,6550
nosing_exu,bench_fp_adds_per_cycle,1
nosing_exu,bench_fp_muls_per_cycle,0.5
nosing_exu,bench_int_ops_per_cycle,2
nosing_exu,bench_load_to_address_cycles,3
nosing_exu,bench_multiply_passes,2
nosing_exu,cell_area_um2,8442.94
nosing_exu,core_area_um2,22843.7
nosing_exu,die_area_um2,23506.9
nosing_exu,excepted_endpoints,1128
nosing_exu,exceptions,8
nosing_exu,fp_mul_rate_per_pass,1
nosing_exu,hold_slack_ns,0.005565
nosing_exu,max_delays_ns,1.105
nosing_exu,period_ns,1.176
nosing_exu,power_mw,135.836
nosing_exu,setup_slack_ns,0.035393
nosing_exu,synth_cells,48389
nosing_exu,timed_endpoints,45364
nosing_exu,wire_length_um,484780
nosing_exu_eco,bench_branch_redirect_cycles,4
nosing_exu_eco,bench_cycles,6595
nosing_exu_eco,bench_fp_adds_per_cycle,1
nosing_exu_eco,bench_fp_muls_per_cycle,0.5
nosing_exu_eco,bench_int_ops_per_cycle,2
nosing_exu_eco,bench_load_to_address_cycles,2
nosing_exu_eco,bench_multiply_passes,2
nosing_exu_eco,cell_area_um2,8595.39
nosing_exu_eco,core_area_um2,22843.7
nosing_exu_eco,die_area_um2,23506.9
nosing_exu_eco,excepted_endpoints,1128
nosing_exu_eco,exceptions,8
nosing_exu_eco,fp_mul_rate_per_pass,1
nosing_exu_eco,hold_slack_ns,0.005548
nosing_exu_eco,max_delays_ns,1.105
nosing_exu_eco,period_ns,1.176
nosing_exu_eco,power_mw,136.256
nosing_exu_eco,setup_slack_ns,0.018128
nosing_exu_eco,synth_cells,48818
nosing_exu_eco,timed_endpoints,45380
nosing_exu_eco,wire_length_um,517796
nosing_exu_fast-grade,bench_branch_redirect_cycles,4
nosing_exu_fast-grade,bench_cycles,6598
nosing_exu_fast-grade,bench_fp_adds_per_cycle,1
nosing_exu_fast-grade,bench_fp_muls_per_cycle,0.5
nosing_exu_fast-grade,bench_int_ops_per_cycle,2
nosing_exu_fast-grade,bench_load_to_address_cycles,2
nosing_exu_fast-grade,bench_load_to_address_disabled_cycles,3
nosing_exu_fast-grade,bench_multiply_passes,2
nosing_exu_fast-grade,cell_area_um2,8480.97
nosing_exu_fast-grade,core_area_um2,22843.7
nosing_exu_fast-grade,die_area_um2,23506.9
nosing_exu_fast-grade,excepted_endpoints,1132
nosing_exu_fast-grade,exceptions,8
nosing_exu_fast-grade,fp_mul_rate_per_pass,1
nosing_exu_fast-grade,hold_slack_ns,0.00614
nosing_exu_fast-grade,max_delays_ns,1.04
nosing_exu_fast-grade,period_ns,1.111
nosing_exu_fast-grade,power_mw,141.585
nosing_exu_fast-grade,setup_slack_ns,0.042011
nosing_exu_fast-grade,synth_cells,47187
nosing_exu_fast-grade,timed_endpoints,45396
nosing_exu_fast-grade,wire_length_um,515209
nosing_exu_lp-release,bench_branch_redirect_cycles,4
nosing_exu_lp-release,bench_cycles,6592
nosing_exu_lp-release,bench_fp_adds_per_cycle,1
nosing_exu_lp-release,bench_fp_muls_per_cycle,0.5
nosing_exu_lp-release,bench_int_ops_per_cycle,2
nosing_exu_lp-release,bench_load_to_address_cycles,2
nosing_exu_lp-release,bench_load_to_address_disabled_cycles,3
nosing_exu_lp-release,bench_multiply_passes,2
nosing_exu_lp-release,cell_area_um2,8491.19
nosing_exu_lp-release,core_area_um2,22843.7
nosing_exu_lp-release,die_area_um2,23506.9
nosing_exu_lp-release,excepted_endpoints,1132
nosing_exu_lp-release,exceptions,8
nosing_exu_lp-release,fp_mul_rate_per_pass,1
nosing_exu_lp-release,hold_slack_ns,0.000843
nosing_exu_lp-release,max_delays_ns,1.105
nosing_exu_lp-release,period_ns,1.176
nosing_exu_lp-release,power_mw,71.701
nosing_exu_lp-release,setup_slack_ns,0.037343
nosing_exu_lp-release,synth_cells,47222
nosing_exu_lp-release,timed_endpoints,45468
nosing_exu_lp-release,wire_length_um,532125
nosing_exu_metal,bench_branch_redirect_cycles,4
nosing_exu_metal,bench_cycles,6592
nosing_exu_metal,bench_fp_adds_per_cycle,1
nosing_exu_metal,bench_fp_muls_per_cycle,0.5
nosing_exu_metal,bench_int_ops_per_cycle,2
nosing_exu_metal,bench_load_to_address_cycles,2
nosing_exu_metal,bench_load_to_address_disabled_cycles,3
nosing_exu_metal,bench_multiply_passes,2
nosing_exu_metal,cell_area_um2,8595.39
nosing_exu_metal,core_area_um2,22843.7
nosing_exu_metal,die_area_um2,23506.9
nosing_exu_metal,excepted_endpoints,1132
nosing_exu_metal,exceptions,8
nosing_exu_metal,fp_mul_rate_per_pass,1
nosing_exu_metal,hold_slack_ns,0.005548
nosing_exu_metal,max_delays_ns,1.105
nosing_exu_metal,period_ns,1.176
nosing_exu_metal,power_mw,136.16
nosing_exu_metal,setup_slack_ns,0.018135
nosing_exu_metal,synth_cells,48740
nosing_exu_metal,timed_endpoints,45388
nosing_exu_metal,wire_length_um,519809
