run,stage,netlist,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_mm2,utilization_pct,note
001,synth,106790 cells,,,,,,0.571,,units kept whole; 5693 ties inserted at floorplan
001,synth,84005 cells,,,,,,0.470,,SYNTH_OPT_HIER=1
002,place,106790 cells,,,,,,,,detailed placement failed DPL-0011 on tie padding
002,place,84005 cells,0.00,0.00,0.45,,,0.621,51.5,func mode ss placement parasitics ideal clocks; flow SDC -4.38/-2885.83 before the scan-control constraint
003,groute,84005 cells,-2.13,-67.30,,13639 tracks (not converged),,,,after the clock tree before repair; global route stopped after 30 extra iterations
