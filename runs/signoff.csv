name,figure,value
l4lb_bank,bench_latency_cycles,16
l4lb_bank,bench_throughput_pct,99.95
l4lb_bank,cell_area_um2,1237.24
l4lb_bank,core_area_um2,1783.19
l4lb_bank,die_area_um2,7887.66
l4lb_bank,excepted_endpoints,0
l4lb_bank,exceptions,2
l4lb_bank,hold_slack_ns,0.007677
l4lb_bank,period_ns,1
l4lb_bank,power_mw,29.209
l4lb_bank,setup_slack_ns,0.051441
l4lb_bank,synth_cells,7068
l4lb_bank,timed_endpoints,6694
l4lb_bank,wire_length_um,86517.7
l4lb_bank.rev1,bench_latency_cycles,16
l4lb_bank.rev1,bench_throughput_pct,99.95
l4lb_bank.rev1,cell_area_um2,1237.24
l4lb_bank.rev1,core_area_um2,1783.19
l4lb_bank.rev1,die_area_um2,7887.66
l4lb_bank.rev1,eco_cells,0
l4lb_bank.rev1,excepted_endpoints,0
l4lb_bank.rev1,exceptions,2
l4lb_bank.rev1,hold_slack_ns,0.007677
l4lb_bank.rev1,period_ns,1
l4lb_bank.rev1,power_mw,29.2491
l4lb_bank.rev1,setup_slack_ns,0.050553
l4lb_bank.rev1,synth_cells,7214
l4lb_bank.rev1,timed_endpoints,6694
l4lb_bank.rev1,wire_length_um,90511.6
l4lb_bank.rev2,bench_latency_cycles,16
l4lb_bank.rev2,bench_throughput_pct,99.95
l4lb_bank.rev2,cell_area_um2,1237.24
l4lb_bank.rev2,core_area_um2,1783.19
l4lb_bank.rev2,die_area_um2,7887.66
l4lb_bank.rev2,eco_cells,0
l4lb_bank.rev2,excepted_endpoints,0
l4lb_bank.rev2,exceptions,2
l4lb_bank.rev2,hold_slack_ns,0.009504
l4lb_bank.rev2,period_ns,1
l4lb_bank.rev2,power_mw,29.2549
l4lb_bank.rev2,setup_slack_ns,0.047561
l4lb_bank.rev2,synth_cells,7237
l4lb_bank.rev2,timed_endpoints,6712
l4lb_bank.rev2,wire_length_um,92144.2
l4lb_pool,bench_latency_cycles,16
l4lb_pool,bench_throughput_pct,99.95
l4lb_pool,cell_area_um2,2704.43
l4lb_pool,core_area_um2,5158.52
l4lb_pool,die_area_um2,9878.01
l4lb_pool,excepted_endpoints,0
l4lb_pool,exceptions,2
l4lb_pool,hold_slack_ns,0.008749
l4lb_pool,period_ns,1
l4lb_pool,power_mw,37.3796
l4lb_pool,setup_slack_ns,0.0311
l4lb_pool,synth_cells,14378
l4lb_pool,timed_endpoints,17364
l4lb_pool,wire_length_um,148955
l4lb_top,bench_latency_cycles,16
l4lb_top,bench_throughput_pct,99.95
l4lb_top,cell_area_um2,3094.04
l4lb_top,core_area_um2,69495
l4lb_top,die_area_um2,69899.1
l4lb_top,excepted_endpoints,16
l4lb_top,exceptions,10
l4lb_top,hold_slack_ns,0.004581
l4lb_top,max_delays_ns,11
l4lb_top,period_ns,1
l4lb_top,power_mw,160.609
l4lb_top,setup_slack_ns,0.059695
l4lb_top,synth_cells,12479
l4lb_top,timed_endpoints,18920
l4lb_top,wire_length_um,255570
l4lb_top.rev1,bench_latency_cycles,16
l4lb_top.rev1,bench_throughput_pct,99.95
l4lb_top.rev1,cell_area_um2,3094.04
l4lb_top.rev1,core_area_um2,69495
l4lb_top.rev1,die_area_um2,69899.1
l4lb_top.rev1,excepted_endpoints,16
l4lb_top.rev1,exceptions,10
l4lb_top.rev1,hold_slack_ns,0.004581
l4lb_top.rev1,max_delays_ns,11
l4lb_top.rev1,period_ns,1
l4lb_top.rev1,power_mw,160.769
l4lb_top.rev1,setup_slack_ns,0.059695
l4lb_top.rev1,synth_cells,12479
l4lb_top.rev1,timed_endpoints,18920
l4lb_top.rev1,wire_length_um,255570
l4lb_top.rev2,bench_latency_cycles,16
l4lb_top.rev2,bench_throughput_pct,99.95
l4lb_top.rev2,cell_area_um2,3094.04
l4lb_top.rev2,core_area_um2,69495
l4lb_top.rev2,die_area_um2,69899.1
l4lb_top.rev2,excepted_endpoints,16
l4lb_top.rev2,exceptions,10
l4lb_top.rev2,hold_slack_ns,0.004581
l4lb_top.rev2,max_delays_ns,11
l4lb_top.rev2,period_ns,1
l4lb_top.rev2,power_mw,160.793
l4lb_top.rev2,setup_slack_ns,0.059695
l4lb_top.rev2,synth_cells,12479
l4lb_top.rev2,timed_endpoints,18920
l4lb_top.rev2,wire_length_um,255570
