name,figure,value
prf_lane,bench_alloc_rate,4
prf_lane,bench_cycles,1200
prf_lane,bench_read_rate,8
prf_lane,bench_write_rate,4
prf_lane,cell_area_um2,4146.07
prf_lane,core_area_um2,11917.4
prf_lane,die_area_um2,12422.8
prf_lane,excepted_endpoints,0
prf_lane,exceptions,2
prf_lane,hold_slack_ns,0.016987
prf_lane,period_ns,1.11111
prf_lane,power_mw,26.0895
prf_lane,setup_slack_ns,0.053388
prf_lane,synth_cells,21454
prf_lane,timed_endpoints,17818
prf_lane,wire_length_um,316433
prf_top,bench_alloc_rate,4
prf_top,bench_cycles,1200
prf_top,bench_read_rate,8
prf_top,bench_write_rate,4
prf_top,cell_area_um2,5128.91
prf_top,core_area_um2,89582.1
prf_top,die_area_um2,91415.8
prf_top,excepted_endpoints,8
prf_top,exceptions,10
prf_top,hold_slack_ns,0.014534
prf_top,max_delays_ns,13.3333
prf_top,period_ns,1.11111
prf_top,power_mw,133.704
prf_top,setup_slack_ns,0.033709
prf_top,synth_cells,21882
prf_top,timed_endpoints,28054
prf_top,wire_length_um,504330
