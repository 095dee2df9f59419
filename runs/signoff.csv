name,figure,value
inc,bench_latency_cycles,13862
inc,bench_symbol_cycles,13841
inc,cell_area_um2,10952.6
inc,cell_power_mw,14.3137
inc,core_area_um2,40029.2
inc,die_area_um2,40916.1
inc,excepted_endpoints,328
inc,exceptions,17
inc,hold_slack_ns,0.006916
inc,max_delays_ns,0.889
inc,period_ns,0.889
inc,power_mw,82.0439
inc,setup_slack_ns,0.0413
inc,synth_cells,61853
inc,timed_endpoints,65140
inc,wire_length_um,587453
