name,figure,value
ifdfe,bench_block_cycles,3336
ifdfe,bench_decision_cycles,2
ifdfe,bench_latency_cycles,3888
ifdfe,cell_area_um2,624708
ifdfe,core_area_um2,3.21652e+06
ifdfe,die_area_um2,3.29361e+06
ifdfe,excepted_endpoints,1498
ifdfe,exceptions,12
ifdfe,hold_slack_ns,0.058478
ifdfe,max_delays_ns,72.5
ifdfe,period_ns,12.5
ifdfe,power_mw,122.088
ifdfe,setup_slack_ns,-0.477138
ifdfe,synth_cells,84005
ifdfe,timed_endpoints,21439
ifdfe,wire_length_um,2.90295e+06
