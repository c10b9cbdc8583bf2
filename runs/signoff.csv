name,figure,value
ulfe,bench_deadline_cycles,5497
ulfe,bench_symbol_cycles,10033
ulfe,cell_area_um2,20246.3
ulfe,core_area_um2,65281.7
ulfe,die_area_um2,66364.2
ulfe,excepted_endpoints,3588
ulfe,exceptions,18
ulfe,hold_slack_ns,0.002457
ulfe,max_delays_ns,25.3776
ulfe,period_ns,0.8888
ulfe,power_mw,100.709
ulfe,setup_slack_ns,0.01801
ulfe,synth_cells,108757
ulfe,timed_endpoints,119046
ulfe,wire_length_um,968589
