name,figure,value
hje,bench_hist_tuples_per_cycle,4
hje,bench_probe_keys_per_cycle,1
hje,bench_probe_latency_cycles,10
hje,bench_scatter_tuples_per_cycle,3.842
hje,cell_area_um2,11664.1
hje,core_area_um2,36839
hje,die_area_um2,38564.1
hje,excepted_endpoints,360
hje,exceptions,8
hje,hold_slack_ns,-0.001957
hje,max_delays_ns,1
hje,period_ns,1
hje,power_mw,100.453
hje,setup_slack_ns,0.017022
hje,synth_cells,55800
hje,timed_endpoints,77820
hje,wire_length_um,542103
