run,stage,netlist,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,cell_area_mm2,utilization_pct,note
001,synth,106790 cells,,,,,,0.571,,units kept whole; 5693 ties inserted at floorplan
001,synth,84005 cells,,,,,,0.470,,SYNTH_OPT_HIER=1
002,place,106790 cells,,,,,,,,detailed placement failed DPL-0011 on tie padding
002,place,84005 cells,0.00,0.00,0.00,,,0.621,51.5,hold worst +0.45 ns; func mode ss placement parasitics ideal clocks; flow SDC -4.38/-2885.83 before the scan-control constraint
003,groute,84005 cells,-2.13,-67.30,,13639 tracks (not converged),,,,after the clock tree before repair; global route stopped after 30 extra iterations
004,groute,84005 cells,,,,90,,,,second trial core 2093.00x1536.80; met1/met2 reserve 0.3/0.25
004,groute,84005 cells,0.00,0.00,0.00,0,,,,hold worst +0.38 ns; second trial; reserve 0.2/0.2; worst setup +0.82 ns; no repair after the tree; slew limit missed on clock port and gate enables
004,groute,84005 cells,0.00,0.00,0.00,0,,0.637,42.5,hold worst +0.38 ns; second trial with repair_design after the tree; worst setup +0.90 ns; clk_core port net slew 2.14 ns; clk_core skew 3.86 ns
005,cts,84005 cells,0.00,0.00,0.00,,,,,hold worst +0.22 ns; setup worst +0.72 ns; placement parasitics; SRAM clock pins +0.13 to +0.23 ns after their registers' mean; commit 8baf551
006,droute,84005 cells,,,,0,45766,,,stopped after iteration 2 (65729 then 48016 then 45766); met1 42% of the wire; commit 8baf551
007,groute,84005 cells,,,,0,,,,repair with global-route parasitics: 302 resized and 269 buffers on 384 nets; 2905 diodes; 14 antenna nets left; commit 71e26e0
007,final,84005 cells,-0.477,-2.348,0.00,0,116,0.625,43.3,sign-off func ss_100C_1v60; 11 setup endpoints in u_xform g_product[1]; hold met at every corner; detailed route capped at 6 iterations (120 left); 21 shorts; 113 antenna nets; drop 0.51% VDD; commit 71e26e0
008,place,83938 cells,0.00,0.00,0.00,,,0.608,43.1,frozen RTL and outline; hold worst +0.45 ns; worst setup +1.27 ns; L1 density 54.2%; commit 1af1c41
008,groute,83938 cells,0.00,0.00,0.00,0,,,,after 16 extra iterations; worst setup +0.70 ns; hold +0.45 ns; 2360 diodes and 30 jumpers; 5 antenna nets left; commit 1af1c41
008,final,83938 cells,0.078,0.00,0.045,0,0,0.643,45.6,sign-off both modes all corners; detailed route 0 violations in 21 iterations (54.5 min); DRC and LVS clean; 2 antenna nets; 1404 slew pins at ss; drop 0.51% VDD; commit 1af1c41
009,place,83938 cells,0.00,0.00,0.00,,,0.612,43.4,worst setup +1.27 ns; hold +0.45 ns; L1 54.4%; repair margins 20%; scan_out port buffers; commit 8f46688
009,cts,83938 cells,0.00,0.00,0.00,,,,,worst setup +0.71 ns; hold +0.40 ns; 7 registers moved off inner clock nets; latest clk_core register 4.422 ns with placement parasitics; commit 8f46688
009a,groute,83938 cells,,,,203,,,,met1 and met2 adjustments 0.35 and 0.3; 126 overflows on met3 after 30 extra iterations; stopped
009b,groute,83938 cells,,,,0,,,,second repair after antenna repair stopped with EST-0104
009,groute,83938 cells,0.00,0.00,0.00,0,,,,after 19 extra iterations; worst setup +0.67 ns; hold +0.45 ns; 509 slew pins (run 008: 1146); 2282 diodes and 356 jumpers; commit c8d39d2
009,final,83938 cells,-0.089,-0.089,0.00,0,0,0.632,46.5,sign-off both modes all corners: 1 setup endpoint misses; detailed route 0 violations in 16 iterations; 4 antenna rounds; DRC and LVS clean; 1 antenna net; 768 slew pins at ss; 1 capacitance pin; drop 0.52% VDD; routed repair off; commit 9f201d4
010,place,83938 cells,0.00,0.00,0.00,,,0.612,43.4,rebuilt from an empty build folder; same as run 009 (setup +1.27 ns; hold +0.45 ns); inputs as at ec382c9
010,cts,83938 cells,0.00,0.00,0.00,,,,,setup +0.71 ns; hold +0.40 ns; latest clk_core register 4.42 ns with placement parasitics; buffer sizing (all clkbuf_16 already) and net splitting (4.63 ns) and tree builder settings (no change or 5.01 ns) tried and left out
010,groute,83938 cells,0.00,0.00,0.00,0,,,,after 19 extra iterations; setup +0.67 ns; hold +0.45 ns; 509 slew pins
010,droute,83938 cells,,,,,0,,,0 violations in 17 iterations (70889 in the first); 4 antenna rounds leave 1 net
010a,repair,83938 cells,,,,,,,,one round at nominal RC (setup +0.201 ns there); 230 nets routed to 0 violations; stopped in the first antenna round with DRT-0352
010b,repair,83938 cells,-0.301,,0.090,,0,,,one round at sign-off's RC: before -0.078 ns and 666 slew and 1 capacitance violators; after 499 and 7; buf_1 buffers on new wire (5.5 ns slew)
010c,repair,83938 cells,-0.383,,0.091,,0,,,one round with buffers from buf_6 up: after 457 slew and 2 capacitance violators; new nets have no extracted parasitics in the repair's session
010,final,83938 cells,-0.089,-0.089,0.074,0,0,0.632,46.5,routed repair off; sign-off both modes all corners: SIGNOFF OPEN with 27 passed; 1 setup endpoint; 768 slew pins at ss; 1 capacitance pin; 1 antenna net; DRC and LVS clean; record renewed
011,repair,83938 cells,0.365,,0.076,,0,,,two rounds at sign-off's RC: 138 then 71 cells changed and 253 then 116 nets routed again (0 violations each); antenna 0 nets; 217 slew and 0 capacitance violators at the flow's count; inputs as at ec382c9
011,final,83938 cells,0.305,0.00,0.078,0,0,0.635,46.6,sign-off both modes all corners: SIGNOFF OPEN with 29 passed; slew 321/157/136 pins; capacitance and antenna pass; DRC and LVS clean; insertion 4.548 ns (own check); make signoff at c7923e5
012,repair,83938 cells,0.360,,0.088,,0,,,two rounds that free the planned nets' wires before the global route: 138 then 26 cells changed and 253 then 45 nets routed again (0 violations each; 6 then 0 nets detoured); 132 slew and 0 capacitance violators at the flow's count; repair stage at e5b01d1
012,final,83938 cells,0.303,0.00,0.085,0,0,0.634,46.6,sign-off both modes all corners: SIGNOFF OPEN with 29 passed; slew 132/5/0 pins at ss/tt/ff (SRAM address pins held to the SDC's limit); DRC and LVS clean; insertion 4.521 ns (own check fails); other own checks pass
013,eco,84061 cells,-0.232,-0.922,0.017,,,,,"ECO on run 012's final database at 9e37cdc: 555 added 12 removed 13 moved or resized (sign-off eco_cells 589 of 400); slack at placement parasitics; 9901 nets freed around the new cells; detailed route 16 violations after 30 iterations, then DRT-0352 in the first antenna round; no database written; netlist sign-off: equiv rtl frozen structure crossings pass"
014a,eco,84061 cells,-1.795,-74.13,0.064,,0,0.643,76.2,ECO on run 012's final database with the first rework (in no commit): every signal net routed anew; 14 detailed-route iterations to 0; 249 antenna nets and 604 diodes in three rounds; sign-off SIGNOFF FAIL with 23 passed: 5 clock leaves open to new registers; slew 1534 pins at ss; port skew 2.15 ns; no record row; eco_cells 599 of 400
014b,eco,84061 cells,-0.031,-0.034,-0.191,,,,,ECO at 1b7b098 on run 012's final database: base guides kept for unchanged nets; 632 added 12 removed 109 base cells sized (80 moved) at placement; slack at global-route parasitics; detailed route 2306 violations after nine iterations; stopped at the session's end; no database
015,eco,84061 cells,-0.711,-9.083,0.070,,0,0.650,,ECO on run 012's final database: first session at 4d4481c (every signal net routed anew; 15 iterations to 0); two repair rounds on the detailed route at e0753af (extracted setup -0.893 then -0.395 ns; 345 and 127 cells changed); 498 diodes in two antenna rounds; sign-off SIGNOFF FAIL with 26 passed: setup on the patch's bound logic to keep_low; slew 258/75/39 pins; port skew 2.16 ns and clock pin slew 167 ps from the new registers' leaves; eco_cells 1304 of 400
015r3,eco,84061 cells,-0.468,-3.634,,,,,,third repair round on run 015's database at 890c3b5 (ECO_REPAIR_FIRST=3): 75 cells changed and 124 nets routed again (37 detoured); 9 then 0 antenna nets after 242; sign-off --only parasitics slack electrical clocks: setup -0.468 ns (22 endpoints); slew 207/60/25 pins; clocks as run 015; stage count 1667 of 400
017,eco,84061 cells,-0.009,-0.017,0.009,,0,0.646,76.3,"ECO on run 012's final database at 64f486e: divider exact test from its registers; patch mapped without cells over the slew limit at light load (403 cells); untouched nets keep their wires (ECO_GLOBAL_ROUTE=kept, no capacity reserve; 101 of 1026 nets detoured; 17 iterations to 0); three repair rounds (-2.505, -0.268, -0.101 ns before); 96 diodes; sign-off SIGNOFF FAIL with 26 passed: setup -0.009 ns (2 endpoints); slew 130/8/0 pins; clock pin slew 491 ps on an SRAM clock net that took the sample unit's new registers; eco_cells 1012 of 400"
018,final,83938 cells,0.303,0.00,0.085,0,0,0.634,46.6,"make signoff on a clean checkout of 10f5a8b: base rebuilt to a final database identical to run 012's (cmp of 6_final.odb); SIGNOFF OPEN with 28 passed; slew 132/5/0 pins at ss/tt/ff; own checks pass but check-clocks (insertion 4.521 ns, listed); whole target 4 h 16 min"
018,eco,84061 cells,-0.090,-0.144,0.051,,0,0.646,76.3,"ECO stage in the same make signoff at 10f5a8b (62627a0's leaf rule, four rounds: before -2.760, -0.280, -0.495, -0.190 ns): SIGNOFF FAIL with 25 passed; setup -0.090 ns on 4 endpoints (z_re[13] to u_demap/tap_select); slew 141/13/4; clock pin slew 165.76 ps at tt on the sample unit's THRESHOLD registers; frozen fails with run 017's table; eco_cells 1014"
019,eco,84061 cells,-0.395,-1.172,0.066,,0,0.647,76.3,"ECO on run 012's final database at 7681e69 (sign-off at 2eec946): new registers join the leaf of their nearest base flip-flop and move beside it (61 of 67); four repair rounds (before: -3.069, -0.163, -0.157, -1.219 ns; round 3 detoured a net of the channel between u_llr1 and u_soft 2 mm round the macro); 80 diodes in two antenna rounds; sign-off --record SIGNOFF FAIL with 27 passed: clocks pass (clock pin slew met, port spread 0.589 ns); setup -0.395 ns on 13 endpoints; slew 140/28/9 pins at ss/tt/ff; eco_cells 1094 of 400"
020,eco,84061 cells,-0.067,,0.069,,11,,,"round 1 of the ECO stage at bdf52aa with the detour pass (74 detoured nets, 5003 listed with neighbours; detailed route stopped at its 30-iteration limit with 11 violations after 2 h 35 min); flow's extraction at ss before round 2, not sign-off: setup -0.067 ns, 131 slew violators (run 019 after round 1: -0.163 ns, 237); stopped after round 1"
021,eco,84061 cells,-0.156,,,,,,,"ECO stage at c8bd981 on run 012's final database: patch mapped for delay on the soft map and bound units (462 cells; placed setup +0.438 ns, soft map 1.688 ns); four rounds, no detour pass (before: -10.473, -0.156, -0.490, -0.903 ns at the flow's extraction); cut short in round 4 when the build machine was replaced; no database or sign-off"
022,final,83938 cells,0.303,0.00,0.085,0,0,0.634,46.6,"release 1.0: make signoff on a clean checkout of adfbd71 on a new build machine; base rebuilt to the figures of runs 012, 016 and 018; SIGNOFF OPEN with 27 passed (record N/A under --record, figures written equal to those committed); slew 132/5/0 pins; own checks pass but check-clocks (insertion 4.521 ns, listed); whole target 6 h 41 min"
022,eco,84061 cells,-0.202,-0.428,0.068,,0,0.646,76.3,"ECO stage in the same make signoff at adfbd71 (462-cell patch mapped for delay on the soft map and bound units; rounds before -10.473, -0.156, -0.490, -0.903 ns and -1.481 after round 4; round 1 kept; 77 diodes): SIGNOFF FAIL with 26 passed; setup -0.202 ns on 4 endpoints, smp_start to u_smp_in/smp_ready; slew 294/77/28 pins; 1 capacitance pin; frozen passes with the table written from this stage; clock pin slew 128.7 ps; soft map +0.087 ns; eco_cells 1149 of 400"
023,global place,83938 cells,0.00,0.00,0.00,,,0.598,42.4,"CI stage at 14b87d1 (3_3_place_gp.odb, chains stitched, before repair and SRAM pin buffers); func mode ss placement parasitics ideal clocks, worst setup +1.30 ns, hold +0.45 ns; flow SDC -61.38 ns before repair; .ci/run 824 s against 1,517 s at adfbd71"
024,synth,83938 cells,,,,,,,,"ECO patch split by function (462 cells: bound 96, compares 106, divider leg 80, fifth digit 62, gate 46) and cheaper forms patched onto the same synthesized base: five-step bound with the remainder test last, gate through the wrap select and the descriptor from a registered start, 326 cells mapped for area (423 for delay), not proved; soft map slack estimated from the demapper alone, unrouted"
026,synth,83938 cells,,,,,,,,"ECO patch of the smaller form on run 024's synthesized base: compare cone mapped for delay, the rest for fewest cells, two registered 16QAM range flags; 308 cells added (54 flops) and 7 removed, eco_cells 315 before layout (290 and 297 without the flags); proved equal to the resynthesized patched RTL (eco-prove, round 1); soft map stage 4.211 ns unsized and 5.655 ns with the patch's cells sized against the base's 6.281 ns, no wires (estimate +0.4 and +1.9 ns routed; without the flags -0.2 and +1.3); bench, coverage and mutants pass; layout stage not run"
025,cts,83938 cells,1.04,0.00,0.36,,,,,"tree designed from the floorplan (gate clones by register cluster, clkinv_16 trunk to 117 taps and the SRAM pins, tree builder below the taps, taps balanced with 201 clkbuf_16 stages), seventh attempt, with the ECO room and the sample FIFO held during global placement; placement estimate at ss: clock check passed, insertion 3.843 ns (run 022: 4.422 at this stage), port spread 0.302 ns, SRAM pins -0.212 to +0.198 ns, no clock net over 0.30 ns; 78 gates, 789 clkbuf_16, 67 clkinv_16"
025,groute,83938 cells,0.96,0.00,0.36,0,,,,"eighth attempt: overflow cleared after 16 extra iterations, repair after global route with cells pulled into the core and off the SRAMs (13 moved), 4 antenna violations left to the detailed route; setup and hold at the global route estimate; the seventh stopped with DPL-0036 on three wire buffers; earlier attempts kept 599 (tree nets with their own routing rules), 152 and 64 (long-wire buffers), 42 and 25 (sample FIFO at 38% and 28%; total overflow over the layers) after 30 to 50 iterations; detailed route stopped unfinished in its fourth iteration"
027a,groute,83206 cells,,,,166,,,,"RTL with both mends (channel release, crossings' sample and commit), tree stage with 387 balance stages (one gate clone's 14 registers over 94 x 487 um made the latest tap); global route kept 166 overflowed GCells after 50 extra iterations, about 100 at the east end of C12 under column A and about 40 in S under column A; stopped there"
027,cts,83206 cells,0.90,0.00,0.38,,,,,"wide clusters halved whatever their size, C12 under column A held to 70 during global placement; placement estimate at ss: clock check passed, insertion 3.811 ns, port spread 0.211 ns, SRAM pins -0.122 to +0.148 ns; 78 gates, 876 clkbuf_16, 59 clkinv_16, 237 balance stages"
027,groute,83206 cells,0.76,0.00,0.38,0,,,,"overflow cleared between 15 and 20 extra iterations (238, 48 and 21 after 5, 10 and 15); setup and hold at the global route estimate"
027,route,83206 cells,,,,,0,,,"detailed route without violations in 1 h 44 min, antenna rounds 121, 17 and 3 diodes"
027,repair,83206 cells,0.09,0.00,0.07,,,,,"two routed repair rounds at the flow's extraction: before round 1 +0.246/+0.071 ns and 428 slew violators at ss, after round 1 +0.102/+0.070 and 163, after round 2 and antennas +0.090/+0.071 and 50"
027,final,97730 cells,,,,,,,47.4,"final database; sign-off cut off with its machine before DRC and its project check ended, no verdict: clocks failed (clock pin slew 160.17 ps at tt on the core reset synchronizer's two flops), electrical open (50/6/5 slew pins, worst 1.351 ns), size open, the rest that it printed passed; database lost"
028,cts,83206 cells,0.89,0.00,0.38,,,,,"1a83e64 from an empty build folder: wide clusters halved down to single registers; 126 taps (30 for ungated registers), 118 delayed by 243 clkbuf_16 stages, tap means 3.532 to 3.773 ns; the core reset synchronizer on a tap of its own"
028,groute,83206 cells,0.76,0.00,0.38,0,,,,"overflow cleared after 17 extra iterations"
028,route,83206 cells,,,,,1,,,"30 iterations in 54 min, one met4 spacing violation left at pin din0[11] of u_llr1's SRAM (net u_llr1/sram_in_stub27899), cleared by the detailed route of routed repair round 1"
028,repair,83206 cells,0.17,0.00,0.09,,0,,,"three routed repair rounds at the flow's extraction: before them +0.164/+0.090 ns and 403 slew violators at ss, before round 2 +0.195/+0.089 and 124, before round 3 +0.192/+0.089 and 65, after round 3 and antennas (45 diodes) +0.167/+0.089 and 49"
028,final,97723 placed cells,0.16,0.00,0.09,,0,0.645,47.3,"sign-off at ss/ff with its own extraction: setup +0.160 ns, hold +0.089 ns; slew 49/3/1 pins (worst 1.208 ns), clock pin slew 106.6 ps at tt, insertion 4.094 ns, power 127.9 mW, IR drop 0.53%; SIGNOFF OPEN on electrical and size once the pending row of run 027's clock pin slew was gone (the first run failed clocks on that row alone)"
028e,eco,84258 cells,-1.64,-82.68,0.09,,0,0.659,,"ECO stage on run 028's final database at 17adcd0 (clock leaves found through the trunk and gate clones): patch 319 added (66 registers) and 7 removed; repair rounds before 1 to 4 at the flow's extraction -4.799, -2.595, -1.972, -1.635 ns, round 3 kept; 1,196 ECO cells by the stage, 1,278 by sign-off; sign-off SIGNOFF FAIL (frozen: 185 base cells moved or resized outside the generated table), open slack (80 endpoints of the soft map stage), electrical (73/45/8), goals, size; SIGNOFF OPEN (26 passed) once the frozen miss was listed"
029,cts,83742 cells,0.77,0.00,0.45,,,,,"840f96b (reset mend), every stage redone since the RTL changed: 122 taps (25 for ungated registers), 100 delayed by 203 clkbuf_16 stages, tap means 3.439 to 3.745 ns"
029,groute,83742 cells,0.60,0.00,0.51,0,,,,"overflow cleared after 38 extra iterations"
029,route,83742 cells,,,,,2,,,"30 iterations, detailed route 35 min; two met4 spacing violations at u_llr1's SRAM pin stub u_llr1/sram_in_stub28130, cleared by repair round 1"
029,repair,83742 cells,-0.25,-0.25,0.09,,0,,,"three rounds that move diodes off the nets they repair and drop those of the nets they route again: before them -1.456/+0.095 ns and 545 slew violators at ss, before round 2 -0.254/+0.091 and 163, before round 3 -0.268/+0.091 and 135, after round 3 and antennas (173 diodes) -0.248/+0.091 and 106; round 1's route retried once with the net of u_xform/source_region's RESET_B freed (DRT-1231); antenna session run on its own after a signal 11 in repair_antennas (diode names), stamp set by hand"
029,final,97848 placed cells,-0.25,-0.25,0.09,,0,0.647,47.5,"sign-off: setup -0.251 ns on 1 endpoint (u_xform/g_product[1].u_cmul/re_sum_q[23]), hold +0.091 ns; slew 106/21/12 pins (worst 1.801 ns), clock pin slew 106.2 ps, power 127.6 mW, IR drop 0.53%; SIGNOFF FAIL on crossings (an entry naming presetn) and slack"
029t,eco,–,,,0.09,,0,,,"trial: ECO stage with restored base masters on a copy of run 028's base, run 028's patch; rounds before 1 to 4 at the flow's extraction -4.665, -3.426, -2.683, -1.511 ns, after round 4 (kept) -1.167 ns and 24 slew violators; no base cell moved; sign-off run alone for frozen: pass, eco_cells 898"
029e,eco,–,,,0.03,,0,,,"ECO stage on run 029's final database at d604306: patch 320 added (66 registers), 10 removed from the final database; rounds before 1 to 5 -6.184, -3.166, -1.520, -1.448, -1.530 ns, round 3 kept (50 slew violators, 874 ECO cells, no base cell moved); stopped in its antenna session before the final steps; not signed off"
030a,repair,83742 cells,-0.25,-0.25,0.09,,0,,,"run 029's detailed route, rounds' incremental global routes with no capacity reserve over the routed wires (first change of 8342d83): before rounds 1 to 3 -1.456, -0.246, -0.243 ns and 545, 140, 124 slew violators; 6 of 225, 9 of 50 and 8 of 40 rerouted nets detoured (run 029: 17, 14, 10); after the antenna session -0.247 ns and 106; not signed off"
030b,repair,83742 cells,0.06,0.00,0.09,,0,,,"8342d83: as 030a, and round 3 also sizes up the cells of the paths that buffers leave late: 4 cells up, the endpoint from -0.243 to +0.066 ns in the session; 47 nets routed again, 7 detoured; after the antenna session (199 diodes) +0.064 ns, hold +0.091 ns, 125 slew violators"
030b,final,97899 placed cells,0.06,0.00,0.09,,0,0.646,47.5,"sign-off: setup +0.061 ns, hold +0.091 ns; slew 125/4/3 pins (worst 1.307 ns at u_ffc/slew_buffer29401/A; 101 of the 125 at ss are antenna diodes on seven long nets), clock pin slew 106.15 ps, power 127.5 mW, IR drop 0.53%; SIGNOFF OPEN (size, electrical) once the setup row was taken out of signoff/pending"
029e,eco final,–,-1.42,-27.83,0.03,,0,0.659,,"run 029e's stage finished from its kept round 3 (make eco-layout-finish ECO_REPAIR_FIRST=5 at 3001f87): 2 antenna rounds; sign-off SIGNOFF FAIL on rtl (no partner for 78 product registers that synthesis removes, 12 LLR registers behind them), open size, slack (-1.423 ns, 54 endpoints of the soft map stage), electrical (51 pins at ss only, worst 0.701 ns), goals (eco_cells 874); frozen passed 9 of 9; rtl run alone with those registers listed as retimed: pass"
030e,eco,83756 cells,-0.78,-5.69,0.09,,0,0.658,,"ECO stage on run 030b's final database at 338f736 (means over 40 rounds and off the SRAMs, compare cone mapped with slow delays and without or4, nor4 and o41): patch 315 added (66 registers), 12 removed from the final database; repair rounds before 1 to 4 at the flow's extraction -4.079, -1.381, -1.645, -1.297 ns, after round 4 (kept) -1.102 ns and 35 slew violators; sign-off SIGNOFF OPEN (size, slack: -0.779 ns on 26 endpoints, electrical: 52/22/16 worst 1.677 ns, goals: eco_cells 831); frozen, rtl, equiv pass; eco-soft-map-slack fails"
031,route,83742 cells,,,,0,2,,,"make route from an empty build folder at e1b0b8d (RTL and stages up to the detailed route as run 029's): global route clear after 38 extra iterations, detailed route 30 iterations in 57 minutes with 2 violations left, as in run 029; repair rounds 1 to 3 then read as run 030b's"
031t,eco,–,,,,,,,,"trials of the ECO's first session (plan pass) on run 031's global route database at 4cbc871's scripts: soft map stage after the session's repair at placement parasitics -0.502 ns with plain means, -0.122/+0.035/-0.099 ns with 2 timed passes at weights 10/20/40, -0.193 ns with 3 at 20, -0.073 ns with 4 at 10"
031b,repair,83742 cells,0.05,0.00,0.09,,0,,,"e1b0b8d: rounds 1 to 3 as run 030b's, then an antenna session (199 diodes, no fill) and round 4 with the diodes in view: before +0.064 ns and 125 slew violators, 20 new or resized cells, 37 nets routed again, 7 detoured; antenna session (54 diodes): +0.050 ns, hold +0.091 ns, 73 slew violators"
031b,final,97812 placed cells,0.05,0.00,0.09,,0,0.646,47.5,"sign-off: setup +0.047 ns, hold +0.091 ns; slew 73/8/2 pins (worst 1.424 ns at u_bank1/sram_in_buffer27693/A, on nets that round 4's route detoured in the channels between the west SRAMs), clock pin slew 106.15 ps, power 127.5 mW, IR drop 0.53%; SIGNOFF OPEN (size, electrical) with the electrical row of run 030b"
031c,repair,–,0.06,,0.09,,0,,,"trial, scratch folder, 3 threads, scripts of d6e7864: round 5 on run 031b's repaired database with the diodes in view, 29 nets routed again, the 5 detoured ones given guides over their pins' box; route clean; antenna session; +0.056 ns, hold +0.091 ns, 30 slew violators; sign-off --only electrical on its final database: 30 pins over at ss, none at tt or ff, worst 0.610 ns (clock trunk); no other check run"
031e,eco,83756 cells,-0.27,-0.42,0.09,,0,0.657,,"ECO stage on run 031b's final database at 4cbc871 (gates placed again against timing, 2 passes at weight 20): first session's repair -0.094 ns at placement parasitics; rounds before 1 to 4 at the flow's extraction -1.981, -0.534, -0.265, -0.938 ns, after round 4 -4.192 ns; round 2 kept (25 slew violators); 102 diodes; sign-off SIGNOFF OPEN (size; slack: setup -0.266 ns on 2 endpoints; electrical: slew 26/7/2, worst 1.066 ns; goals: eco_cells 755, 857 in the stage's own count with its diodes); frozen, rtl, equiv pass; eco-soft-map-slack fails"
