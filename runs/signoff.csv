name,figure,value
ulfe,bench_deadline_cycles,5497
ulfe,bench_symbol_cycles,10033
ulfe,cell_area_um2,20505.5
ulfe,core_area_um2,65355.3
ulfe,die_area_um2,66499.3
ulfe,excepted_endpoints,3454
ulfe,exceptions,18
ulfe,hold_slack_ns,-0.006929
ulfe,max_delays_ns,25.3776
ulfe,period_ns,0.8888
ulfe,power_mw,101.264
ulfe,setup_slack_ns,0.009299
ulfe,synth_cells,109524
ulfe,timed_endpoints,115680
ulfe,wire_length_um,958715
