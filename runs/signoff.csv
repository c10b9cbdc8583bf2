name,figure,value
ulfe,bench_deadline_cycles,5497
ulfe,bench_symbol_cycles,10033
ulfe,cell_area_um2,20249.4
ulfe,core_area_um2,65294
ulfe,die_area_um2,66382.6
ulfe,excepted_endpoints,2826
ulfe,exceptions,18
ulfe,hold_slack_ns,0.00512
ulfe,max_delays_ns,25.3776
ulfe,period_ns,0.8888
ulfe,power_mw,101.164
ulfe,setup_slack_ns,0.00685
ulfe,synth_cells,109524
ulfe,timed_endpoints,119486
ulfe,wire_length_um,959442
