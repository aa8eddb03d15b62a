name,figure,value
persimmon,bench_read_bits_per_cycle,0.99993
persimmon,bench_read_bits_per_cycle_offset,0.99892
persimmon,bench_read_steady_end_ns,457270
persimmon,bench_read_steady_start_ns,129985
persimmon,bench_write_bits_per_cycle,1
persimmon,cell_area_um2,706183
persimmon,core_area_um2,2.30414e+06
persimmon,die_area_um2,5.09856e+06
persimmon,excepted_endpoints,531
persimmon,exceptions,17
persimmon,hold_slack_ns,0.107437
persimmon,max_delays_ns,84.544
persimmon,period_ns,7.272
persimmon,power_mw,94.6557
persimmon,setup_slack_ns,0.30314
persimmon,synth_cells,32379
persimmon,timed_endpoints,52974
persimmon,wire_length_um,2.17067e+06
persimmon_160,bench_read_bits_per_cycle,0.99987
persimmon_160,bench_read_bits_per_cycle_offset,0.99906
persimmon_160,bench_read_steady_end_ns,395728
persimmon_160,bench_read_steady_start_ns,114343
persimmon_160,bench_write_bits_per_cycle,1
persimmon_160,cell_area_um2,722149
persimmon_160,core_area_um2,2.30414e+06
persimmon_160,die_area_um2,5.09856e+06
persimmon_160,excepted_endpoints,507
persimmon_160,exceptions,17
persimmon_160,hold_slack_ns,0.093647
persimmon_160,max_delays_ns,82.5
persimmon_160,period_ns,6.25
persimmon_160,power_mw,111.448
persimmon_160,setup_slack_ns,0.034054
persimmon_160,synth_cells,33894
persimmon_160,timed_endpoints,53758
persimmon_160,wire_length_um,2.23212e+06
persimmon_lp,bench_read_bits_per_cycle,0.99993
persimmon_lp,bench_read_bits_per_cycle_offset,0.99892
persimmon_lp,bench_read_steady_end_ns,457270
persimmon_lp,bench_read_steady_start_ns,129985
persimmon_lp,bench_write_bits_per_cycle,1
persimmon_lp,cell_area_um2,710202
persimmon_lp,core_area_um2,2.30414e+06
persimmon_lp,die_area_um2,5.09856e+06
persimmon_lp,excepted_endpoints,535
persimmon_lp,exceptions,17
persimmon_lp,hold_slack_ns,0.089653
persimmon_lp,max_delays_ns,84.544
persimmon_lp,period_ns,7.272
persimmon_lp,power_mw,77.6123
persimmon_lp,setup_slack_ns,0.160346
persimmon_lp,synth_cells,34285
persimmon_lp,timed_endpoints,55052
persimmon_lp,wire_length_um,2.29719e+06
persimmon_metal,bench_read_bits_per_cycle,0.99993
persimmon_metal,bench_read_bits_per_cycle_offset,0.99892
persimmon_metal,bench_read_steady_end_ns,457270
persimmon_metal,bench_read_steady_start_ns,129985
persimmon_metal,bench_write_bits_per_cycle,1
persimmon_metal,cell_area_um2,725960
persimmon_metal,core_area_um2,2.30414e+06
persimmon_metal,die_area_um2,5.09856e+06
persimmon_metal,excepted_endpoints,491
persimmon_metal,exceptions,18
persimmon_metal,hold_slack_ns,0.043927
persimmon_metal,max_delays_ns,84.544
persimmon_metal,period_ns,7.272
persimmon_metal,power_mw,77.5598
persimmon_metal,setup_slack_ns,0.146725
persimmon_metal,synth_cells,34424
persimmon_metal,timed_endpoints,55061
persimmon_metal,wire_length_um,2.27861e+06
persimmon_outlier,bench_read_bits_per_cycle,0.99993
persimmon_outlier,bench_read_bits_per_cycle_offset,0.99892
persimmon_outlier,bench_read_steady_end_ns,457270
persimmon_outlier,bench_read_steady_start_ns,129985
persimmon_outlier,bench_write_bits_per_cycle,1
persimmon_outlier,cell_area_um2,716697
persimmon_outlier,core_area_um2,2.30414e+06
persimmon_outlier,die_area_um2,5.09856e+06
persimmon_outlier,excepted_endpoints,531
persimmon_outlier,exceptions,17
persimmon_outlier,hold_slack_ns,0.112031
persimmon_outlier,max_delays_ns,84.544
persimmon_outlier,period_ns,7.272
persimmon_outlier,power_mw,95.2158
persimmon_outlier,setup_slack_ns,0.27007
persimmon_outlier,synth_cells,32565
persimmon_outlier,timed_endpoints,53451
persimmon_outlier,wire_length_um,2.26482e+06
persimmon_spare,bench_read_bits_per_cycle,0.99987
persimmon_spare,bench_read_bits_per_cycle_offset,0.99892
persimmon_spare,bench_read_steady_end_ns,457270
persimmon_spare,bench_read_steady_start_ns,129985
persimmon_spare,bench_write_bits_per_cycle,1
persimmon_spare,cell_area_um2,733843
persimmon_spare,core_area_um2,2.30414e+06
persimmon_spare,die_area_um2,5.09856e+06
persimmon_spare,excepted_endpoints,547
persimmon_spare,exceptions,18
persimmon_spare,hold_slack_ns,0.098043
persimmon_spare,max_delays_ns,84.544
persimmon_spare,period_ns,7.272
persimmon_spare,power_mw,78.3906
persimmon_spare,setup_slack_ns,0.28
persimmon_spare,synth_cells,34690
persimmon_spare,timed_endpoints,55328
persimmon_spare,wire_length_um,2.31124e+06
