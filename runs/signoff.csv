name,figure,value
ulfe,bench_deadline_cycles,5497
ulfe,bench_symbol_cycles,10033
ulfe,cell_area_um2,20027.4
ulfe,core_area_um2,65281.7
ulfe,die_area_um2,66364.2
ulfe,excepted_endpoints,3588
ulfe,exceptions,18
ulfe,hold_slack_ns,0.005238
ulfe,max_delays_ns,25.3776
ulfe,period_ns,0.8888
ulfe,power_mw,101.052
ulfe,setup_slack_ns,0.023498
ulfe,synth_cells,108757
ulfe,timed_endpoints,119046
ulfe,wire_length_um,940464
