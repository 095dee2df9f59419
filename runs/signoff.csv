name,figure,value
inc,bench_latency_cycles,13862
inc,bench_symbol_cycles,13841
inc,cell_area_um2,10965.7
inc,cell_power_mw,14.5159
inc,core_area_um2,40029.2
inc,die_area_um2,40916.1
inc,excepted_endpoints,328
inc,exceptions,17
inc,hold_slack_ns,0.008456
inc,max_delays_ns,0.889
inc,period_ns,0.889
inc,power_mw,82.2566
inc,setup_slack_ns,0.03655
inc,synth_cells,61853
inc,timed_endpoints,65120
inc,wire_length_um,592972
inc4,bench_latency_cycles,22364
inc4,bench_symbol_cycles,21907
inc4,cell_area_um2,12773.6
inc4,core_area_um2,43543.5
inc4,die_area_um2,44468.2
inc4,excepted_endpoints,332
inc4,exceptions,17
inc4,hold_slack_ns,0.008338
inc4,max_delays_ns,0.889
inc4,period_ns,0.889
inc4,power_mw,86.8774
inc4,setup_slack_ns,0.031335
inc4,synth_cells,76387
inc4,timed_endpoints,73994
inc4,wire_length_um,713316
