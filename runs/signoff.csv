name,figure,value
ifdfe,bench_block_cycles,3336
ifdfe,bench_decision_cycles,2
ifdfe,bench_latency_cycles,3888
ifdfe,cell_area_um2,646292
ifdfe,core_area_um2,3.1266e+06
ifdfe,die_area_um2,3.20285e+06
ifdfe,excepted_endpoints,1680
ifdfe,exceptions,12
ifdfe,hold_slack_ns,0.091411
ifdfe,max_delays_ns,72.5
ifdfe,period_ns,12.5
ifdfe,power_mw,127.493
ifdfe,setup_slack_ns,0.047351
ifdfe,synth_cells,83742
ifdfe,timed_endpoints,21366
ifdfe,wire_length_um,2.9943e+06
ifdfe-eco,bench_block_cycles,3336
ifdfe-eco,bench_decision_cycles,2
ifdfe-eco,bench_latency_cycles,3888
ifdfe-eco,cell_area_um2,656933
ifdfe-eco,core_area_um2,3.1266e+06
ifdfe-eco,die_area_um2,3.20285e+06
ifdfe-eco,eco_cells,755
ifdfe-eco,excepted_endpoints,1736
ifdfe-eco,exceptions,12
ifdfe-eco,hold_slack_ns,0.093332
ifdfe-eco,max_delays_ns,72.5
ifdfe-eco,period_ns,12.5
ifdfe-eco,power_mw,128.004
ifdfe-eco,setup_slack_ns,-0.266349
ifdfe-eco,synth_cells,83756
ifdfe-eco,timed_endpoints,21766
ifdfe-eco,wire_length_um,3.09919e+06
