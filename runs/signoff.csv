name,figure,value
hje,bench_hist_tuples_per_cycle,4
hje,bench_probe_keys_per_cycle,1
hje,bench_probe_latency_cycles,10
hje,bench_scatter_tuples_per_cycle,3.842
hje,cell_area_um2,11754.8
hje,core_area_um2,36839
hje,die_area_um2,38564.1
hje,excepted_endpoints,360
hje,exceptions,8
hje,hold_slack_ns,0.001904
hje,max_delays_ns,1
hje,period_ns,1
hje,power_mw,100.399
hje,setup_slack_ns,0.02294
hje,synth_cells,55800
hje,timed_endpoints,77820
hje,wire_length_um,547865
hje_b,bench_hist_tuples_per_cycle,4
hje_b,bench_probe_keys_per_cycle,1
hje_b,bench_probe_latency_cycles,10
hje_b,bench_scatter_tuples_per_cycle,3.842
hje_b,cell_area_um2,11785.9
hje_b,core_area_um2,33016.7
hje_b,die_area_um2,34674.2
hje_b,excepted_endpoints,360
hje_b,exceptions,8
hje_b,hold_slack_ns,0.000607
hje_b,max_delays_ns,1
hje_b,period_ns,1
hje_b,power_mw,100.37
hje_b,setup_slack_ns,0.025855
hje_b,synth_cells,55800
hje_b,timed_endpoints,77820
hje_b,wire_length_um,567328
