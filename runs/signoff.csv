name,figure,value
hje,bench_hist_tuples_per_cycle,4
hje,bench_probe_keys_per_cycle,1
hje,bench_probe_latency_cycles,10
hje,bench_scatter_tuples_per_cycle,3.842
hje,cell_area_um2,11480.1
hje,core_area_um2,36839
hje,die_area_um2,38564.1
hje,excepted_endpoints,360
hje,exceptions,8
hje,hold_slack_ns,0.00602
hje,max_delays_ns,1
hje,period_ns,1
hje,power_mw,99.6749
hje,setup_slack_ns,0.002666
hje,synth_cells,55629
hje,timed_endpoints,77824
hje,wire_length_um,564231
hje_b,bench_hist_tuples_per_cycle,4
hje_b,bench_probe_keys_per_cycle,1
hje_b,bench_probe_latency_cycles,10
hje_b,bench_scatter_tuples_per_cycle,3.842
hje_b,cell_area_um2,11461.3
hje_b,core_area_um2,33016.7
hje_b,die_area_um2,34674.2
hje_b,excepted_endpoints,360
hje_b,exceptions,8
hje_b,hold_slack_ns,0.006009
hje_b,max_delays_ns,1
hje_b,period_ns,1
hje_b,power_mw,99.6417
hje_b,setup_slack_ns,0.022304
hje_b,synth_cells,55629
hje_b,timed_endpoints,77824
hje_b,wire_length_um,567754
