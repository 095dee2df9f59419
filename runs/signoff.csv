name,figure,value
inc,bench_latency_cycles,13862
inc,bench_symbol_cycles,13841
inc,cell_area_um2,10768.5
inc,core_area_um2,40029.2
inc,die_area_um2,40916.1
inc,excepted_endpoints,334
inc,exceptions,16
inc,hold_slack_ns,0.009424
inc,max_delays_ns,0.889
inc,period_ns,0.889
inc,power_mw,92.5222
inc,setup_slack_ns,0.032713
inc,synth_cells,61533
inc,timed_endpoints,65088
inc,wire_length_um,587042
