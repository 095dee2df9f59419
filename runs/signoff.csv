name,figure,value
inc,bench_latency_cycles,22364
inc,bench_symbol_cycles,21907
inc,cell_area_um2,12881.6
inc,core_area_um2,43543.5
inc,die_area_um2,44468.2
inc,excepted_endpoints,330
inc,exceptions,16
inc,hold_slack_ns,0.009467
inc,max_delays_ns,0.889
inc,period_ns,0.889
inc,power_mw,97.589
inc,setup_slack_ns,0.026528
inc,synth_cells,76538
inc,timed_endpoints,73796
inc,wire_length_um,686757
