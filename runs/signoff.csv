name,figure,value
zillah_chip,bench_idle_sram_clocks,0
zillah_chip,bench_passed_refill_cycles,510
zillah_chip,bench_read_mbps,97
zillah_chip,bench_read_mixed_mbps,67.3
zillah_chip,bench_refill_cycles,14
zillah_chip,bench_row_hit_pct,93.7
zillah_chip,bench_workload_from_ns,170524
zillah_chip,bench_workload_to_ns,233659
zillah_chip,bench_write_mbps,125.7
zillah_chip,cell_area_um2,1.05903e+06
zillah_chip,core_area_um2,3.99104e+06
zillah_chip,die_area_um2,7.2361e+06
zillah_chip,excepted_endpoints,2132
zillah_chip,exceptions,25
zillah_chip,hold_slack_ns,0.094428
zillah_chip,max_delays_ns,7.5
zillah_chip,multicycles,6
zillah_chip,period_ns,7.5
zillah_chip,power_mw,130.683
zillah_chip,setup_slack_ns,0
zillah_chip,synth_cells,43752
zillah_chip,timed_endpoints,35342
zillah_chip,wire_length_um,4.72254e+06
zillah_chip_150,bench_idle_sram_clocks,0
zillah_chip_150,bench_passed_refill_cycles,421
zillah_chip_150,bench_read_mbps,97
zillah_chip_150,bench_read_mixed_mbps,75.7
zillah_chip_150,bench_refill_cycles,14
zillah_chip_150,bench_row_hit_pct,93.7
zillah_chip_150,bench_workload_from_ns,151667
zillah_chip_150,bench_workload_to_ns,214760
zillah_chip_150,bench_write_mbps,125.8
zillah_chip_150,cell_area_um2,1.05903e+06
zillah_chip_150,core_area_um2,3.99104e+06
zillah_chip_150,die_area_um2,7.2361e+06
zillah_chip_150,excepted_endpoints,2132
zillah_chip_150,exceptions,25
zillah_chip_150,hold_slack_ns,0.094428
zillah_chip_150,max_delays_ns,6.667
zillah_chip_150,multicycles,6
zillah_chip_150,period_ns,6.667
zillah_chip_150,power_mw,140.795
zillah_chip_150,setup_slack_ns,0
zillah_chip_150,synth_cells,43752
zillah_chip_150,timed_endpoints,35342
zillah_chip_150,wire_length_um,4.72254e+06
zillah_chip_perr,bench_idle_sram_clocks,0
zillah_chip_perr,bench_passed_refill_cycles,496
zillah_chip_perr,bench_read_mbps,97
zillah_chip_perr,bench_read_mixed_mbps,55
zillah_chip_perr,bench_refill_cycles,14
zillah_chip_perr,bench_row_hit_pct,93.7
zillah_chip_perr,bench_workload_from_ns,158411
zillah_chip_perr,bench_workload_to_ns,221546
zillah_chip_perr,bench_write_mbps,125.7
zillah_chip_perr,cell_area_um2,1.02185e+06
zillah_chip_perr,core_area_um2,3.99104e+06
zillah_chip_perr,die_area_um2,7.2361e+06
zillah_chip_perr,excepted_endpoints,2128
zillah_chip_perr,exceptions,25
zillah_chip_perr,hold_slack_ns,0.077547
zillah_chip_perr,max_delays_ns,7.5
zillah_chip_perr,multicycles,6
zillah_chip_perr,period_ns,7.5
zillah_chip_perr,power_mw,128.222
zillah_chip_perr,setup_slack_ns,0
zillah_chip_perr,synth_cells,42287
zillah_chip_perr,timed_endpoints,34652
zillah_chip_perr,wire_length_um,4.81938e+06
