name,figure,value
det_engine,bench_cycles,8613
det_engine,bench_latency_max_cycles,269
det_engine,bench_throughput_bits_per_cycle,8
det_engine,cell_area_um2,5140.69
det_engine,core_area_um2,9965.72
det_engine,die_area_um2,10402
det_engine,excepted_endpoints,0
det_engine,exceptions,2
det_engine,hold_slack_ns,0.009666
det_engine,period_ns,1.176
det_engine,power_mw,56.1867
det_engine,setup_slack_ns,0.02632
det_engine,synth_cells,35024
det_engine,timed_endpoints,16368
det_engine,wire_length_um,170628
det_top,bench_cycles,8613
det_top,bench_latency_max_cycles,269
det_top,bench_throughput_bits_per_cycle,8
det_top,cell_area_um2,1830.13
det_top,core_area_um2,71797.2
det_top,die_area_um2,73107
det_top,excepted_endpoints,632
det_top,exceptions,15
det_top,hold_slack_ns,0.009578
det_top,max_delays_ns,13.528
det_top,period_ns,1.176
det_top,power_mw,262.697
det_top,setup_slack_ns,0.008166
det_top,synth_cells,9391
det_top,timed_endpoints,11079
det_top,wire_length_um,150412
