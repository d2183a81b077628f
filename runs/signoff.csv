name,figure,value
ifdfe,bench_block_cycles,3336
ifdfe,bench_decision_cycles,2
ifdfe,bench_latency_cycles,3888
ifdfe,cell_area_um2,634153
ifdfe,core_area_um2,3.1266e+06
ifdfe,die_area_um2,3.20285e+06
ifdfe,excepted_endpoints,1496
ifdfe,exceptions,12
ifdfe,hold_slack_ns,0.084607
ifdfe,max_delays_ns,72.5
ifdfe,period_ns,12.5
ifdfe,power_mw,122.003
ifdfe,setup_slack_ns,0.30268
ifdfe,synth_cells,83938
ifdfe,timed_endpoints,20939
ifdfe,wire_length_um,2.91593e+06
