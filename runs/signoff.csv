name,figure,value
zillah_chip,bench_passed_refill_cycles,510
zillah_chip,bench_refill_cycles,14
zillah_chip,bench_row_hit_pct,93.6
zillah_chip,bench_write_mbps,125.7
zillah_chip,cell_area_um2,1.03149e+06
zillah_chip,core_area_um2,3.99104e+06
zillah_chip,die_area_um2,7.2361e+06
zillah_chip,excepted_endpoints,1908
zillah_chip,exceptions,25
zillah_chip,hold_slack_ns,0.05322
zillah_chip,max_delays_ns,7.5
zillah_chip,multicycles,6
zillah_chip,period_ns,7.5
zillah_chip,power_mw,96.0323
zillah_chip,setup_slack_ns,-5.34605
zillah_chip,synth_cells,41880
zillah_chip,timed_endpoints,34086
zillah_chip,wire_length_um,4.85701e+06
