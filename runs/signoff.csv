name,figure,value
prf_lane,bench_alloc_rate,4
prf_lane,bench_cycles,1200
prf_lane,bench_read_rate,8
prf_lane,bench_write_rate,4
prf_lane,cell_area_um2,4123.36
prf_lane,core_area_um2,13087
prf_lane,die_area_um2,13615.6
prf_lane,excepted_endpoints,0
prf_lane,exceptions,2
prf_lane,hold_slack_ns,0.009857
prf_lane,period_ns,1.11111
prf_lane,power_mw,25.2147
prf_lane,setup_slack_ns,0.074808
prf_lane,synth_cells,21369
prf_lane,timed_endpoints,17930
prf_lane,wire_length_um,306012
prf_top,bench_alloc_rate,4
prf_top,bench_cycles,1200
prf_top,bench_read_rate,8
prf_top,bench_write_rate,4
prf_top,cell_area_um2,4914.58
prf_top,core_area_um2,92334.1
prf_top,die_area_um2,94224.6
prf_top,excepted_endpoints,8
prf_top,exceptions,10
prf_top,hold_slack_ns,0.015494
prf_top,max_delays_ns,13.3333
prf_top,period_ns,1.11111
prf_top,power_mw,123.319
prf_top,setup_slack_ns,0.012349
prf_top,synth_cells,22218
prf_top,timed_endpoints,27694
prf_top,wire_length_um,516814
prf_top_eco1,bench_alloc_rate,4
prf_top_eco1,bench_cycles,1200
prf_top_eco1,bench_read_rate,8
prf_top_eco1,bench_write_rate,4
prf_top_eco1,cell_area_um2,4955.13
prf_top_eco1,core_area_um2,92334.1
prf_top_eco1,die_area_um2,94224.6
prf_top_eco1,eco_cells_added_or_moved,299
prf_top_eco1,excepted_endpoints,8
prf_top_eco1,exceptions,10
prf_top_eco1,hold_slack_ns,0.01565
prf_top_eco1,max_delays_ns,13.3333
prf_top_eco1,period_ns,1.11111
prf_top_eco1,power_mw,123.412
prf_top_eco1,setup_slack_ns,0.006524
prf_top_eco1,synth_cells,23503
prf_top_eco1,timed_endpoints,27762
prf_top_eco1,wire_length_um,519825
prf_top_eco2,bench_alloc_rate,4
prf_top_eco2,bench_cycles,1200
prf_top_eco2,bench_read_rate,8
prf_top_eco2,bench_write_rate,4
prf_top_eco2,cell_area_um2,4920.3
prf_top_eco2,core_area_um2,92334.1
prf_top_eco2,die_area_um2,94224.6
prf_top_eco2,eco_cells_added_or_moved,81
prf_top_eco2,excepted_endpoints,8
prf_top_eco2,exceptions,10
prf_top_eco2,hold_slack_ns,0.015105
prf_top_eco2,max_delays_ns,13.3333
prf_top_eco2,period_ns,1.11111
prf_top_eco2,power_mw,123.325
prf_top_eco2,setup_slack_ns,0.011573
prf_top_eco2,synth_cells,22036
prf_top_eco2,timed_endpoints,27694
prf_top_eco2,wire_length_um,518328
