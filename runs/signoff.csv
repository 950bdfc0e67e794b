name,figure,value
l4lb_bank,bench_latency_cycles,16
l4lb_bank,bench_throughput_pct,99.95
l4lb_bank,cell_area_um2,1179.07
l4lb_bank,core_area_um2,1783.19
l4lb_bank,die_area_um2,7887.66
l4lb_bank,excepted_endpoints,0
l4lb_bank,exceptions,2
l4lb_bank,hold_slack_ns,0.013071
l4lb_bank,period_ns,1
l4lb_bank,power_mw,29.0793
l4lb_bank,setup_slack_ns,0.066584
l4lb_bank,synth_cells,7093
l4lb_bank,timed_endpoints,6616
l4lb_bank,wire_length_um,75770.3
l4lb_pool,bench_latency_cycles,16
l4lb_pool,bench_throughput_pct,99.95
l4lb_pool,cell_area_um2,2717.92
l4lb_pool,core_area_um2,5158.52
l4lb_pool,die_area_um2,9878.01
l4lb_pool,excepted_endpoints,0
l4lb_pool,exceptions,2
l4lb_pool,hold_slack_ns,0.012509
l4lb_pool,period_ns,1
l4lb_pool,power_mw,37.2495
l4lb_pool,setup_slack_ns,0.046936
l4lb_pool,synth_cells,14399
l4lb_pool,timed_endpoints,17202
l4lb_pool,wire_length_um,138359
l4lb_top,bench_latency_cycles,16
l4lb_top,bench_throughput_pct,99.95
l4lb_top,cell_area_um2,3330.6
l4lb_top,core_area_um2,75162.8
l4lb_top,die_area_um2,75582.7
l4lb_top,excepted_endpoints,16
l4lb_top,exceptions,10
l4lb_top,hold_slack_ns,0.011306
l4lb_top,max_delays_ns,11
l4lb_top,period_ns,1
l4lb_top,power_mw,159.908
l4lb_top,setup_slack_ns,0.11921
l4lb_top,synth_cells,12456
l4lb_top,timed_endpoints,18734
l4lb_top,wire_length_um,269013
