name,figure,value
inc,bench_latency_cycles,13862
inc,bench_symbol_cycles,13841
inc,cell_area_um2,10738.2
inc,core_area_um2,40029.2
inc,die_area_um2,40916.1
inc,excepted_endpoints,328
inc,exceptions,16
inc,hold_slack_ns,0.008914
inc,max_delays_ns,0.889
inc,period_ns,0.889
inc,power_mw,92.4601
inc,setup_slack_ns,0.036793
inc,synth_cells,61352
inc,timed_endpoints,64952
inc,wire_length_um,581460
