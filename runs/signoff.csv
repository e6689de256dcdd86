name,figure,value
argent_cmp,bench_accept_interval_cycles,4
argent_cmp,bench_core_cycles_per_block,5.4932
argent_cmp,bench_overflow_blocks,0
argent_cmp,bench_uplink_rate_pct,99.979
argent_cmp,cell_area_um2,13623.6
argent_cmp,core_area_um2,37887.1
argent_cmp,die_area_um2,39612.4
argent_cmp,excepted_endpoints,382
argent_cmp,exceptions,45
argent_cmp,hold_slack_ns,0.003451
argent_cmp,max_delays_ns,10.1095
argent_cmp,period_ns,0.888889
argent_cmp,power_mw,79.5501
argent_cmp,setup_slack_ns,0.001744
argent_cmp,synth_cells,76771
argent_cmp,timed_endpoints,107794
argent_cmp,wire_length_um,579152
argent_cmp_eco,bench_accept_interval_cycles,4
argent_cmp_eco,bench_core_cycles_per_block,5.493
argent_cmp_eco,bench_overflow_blocks,0
argent_cmp_eco,bench_uplink_rate_pct,99.974
argent_cmp_eco,cell_area_um2,13393.6
argent_cmp_eco,core_area_um2,37887.1
argent_cmp_eco,die_area_um2,39612.4
argent_cmp_eco,excepted_endpoints,382
argent_cmp_eco,exceptions,45
argent_cmp_eco,hold_slack_ns,0.000571
argent_cmp_eco,max_delays_ns,10.1095
argent_cmp_eco,period_ns,0.888889
argent_cmp_eco,power_mw,78.2532
argent_cmp_eco,setup_slack_ns,0.009901
argent_cmp_eco,synth_cells,76295
argent_cmp_eco,timed_endpoints,107019
argent_cmp_eco,wire_length_um,569922
