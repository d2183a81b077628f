# ifdfe

`ifdfe` is one channel of the iterative frequency-domain decision-feedback
equalizer of a satellite return-link burst demodulator. It takes 256-symbol
blocks of 12-bit I/Q samples with their channel response, equalizes each
block with one radix-4 FFT engine over four SRAM banks and up to two passes of
a four-tap soft decision-feedback loop, and streams 6-bit LLRs to the decoder.
It is built in sky130hd at 80 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, as one flat block that the chip top places eight times. The base
revision ships without the feedback threshold, and the ECO revision adds it
to the base's final database.

![Base revision, final database of run 022](runs/layout.png)

Release 1.0 is commit adfbd71, rebuilt from a clean checkout and put through
both sign-offs in run 022. Neither of its revisions is signed off.

* Base: not signed off. Its sign-off ends `SIGNOFF OPEN` on slew (132 pins
  over 0.5 ns at ss, 5 at tt), and the project's clock check fails on
  insertion delay (4.521 ns against 4.50). Both are listed in
  `signoff/pending`. The clock tree has since been designed from the
  floorplan, with an ECO room kept in L2 (run 025); that run passed the
  clock check at the tree stage (insertion 3.843 ns at the placement
  estimate) and global route without overflow, but is not yet routed in
  detail or signed off.
* ECO: not signed off. Its sign-off in run 022 failed on setup (-0.202 ns),
  slew and one capacitance pin, its size is 1,149 cells against 400, and its
  clock check fails on insertion as the base's does. These misses are now
  listed in `signoff/pending`, and a second sign-off of run 022's database
  at 45fdb6a ends `SIGNOFF OPEN`. The patch has since been redesigned to 308
  cells added and 7 removed (run 026, proved equivalent to the patched RTL,
  with bench, coverage and mutants passing), and its `[frozen]` table is now
  written from the patch and a committed plan before the layout stage; the
  ECO's layout has not been built with it.

## Targets

Both columns come from run 022, one `make signoff` on a clean checkout of
adfbd71 that built both revisions and ran both sign-offs and every own
check. The base's figures equal those of runs 012, 016 and 018, whose final
database run 022 rebuilt.

| target | limit | base, run 022 (adfbd71) | ECO, run 022 (adfbd71) | from |
|---|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | 3,336 | bench `test=workload`, sign-off `bench` |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate) | 3,888 | bench `test=workload`, `test=symrate` |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | 2 | bench `test=workload` |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | met, +0.303 ns | missed, -0.202 ns on 4 endpoints, from the input port `smp_start` (whose net the patch's threshold multiplexers load) through `u_seq` to `u_smp_in/smp_ready` | sign-off `slack` |
| pclk setup, scan shift in both clocks, hold at ss and ff in both modes | 20 ns, 40 ns, 50 ps uncertainty | met, hold +0.085 ns | met, hold +0.068 ns | sign-off `slack` |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | 99.9% and 98.7% | sign-off `coverage` |
| mutants caught | 85% and 70% | 86.7% and 95% | 90% and 95% | sign-off `mutants` |
| cells | about 39,000 (the requirements' estimate), synthesis at most 1.5 times (58,500) | missed: 83,938 after synthesis, 2.15 times the estimate (97,981 in the final database) | missed: 84,061 after synthesis of the patched RTL | sign-off `size`, signoff/pending |
| ECO size: cells added, removed, moved and resized | 400 | – | 1,149, over: 856 added, 14 removed, 114 moved, 165 resized (the stage's own count, with 77 antenna diodes, is 1,112) | sign-off `goals` (`eco_cells`) |
| frozen against the base: ports, pins, pin order, outline, clock tree, placement, met5 and via4 | unchanged but the listed cells | – | pass, with 14 removed and 114 moved base cells and 67 new registers listed (table written from this run's stage) | sign-off `frozen` |
| outline | die area 3,202,800 to 3,202,900 µm² at 46% ± 2 | 3,202,852 µm², 46.6% routed | as the base | floorplan check (freeze band), sign-off `frozen` |
| global route overflow | none | 0 after 19 extra iterations | – (changed nets only, over the kept wires) | global route stage |
| power on the workload, typical corner | none set | 122.0 mW, each SRAM at 6 mW | 122.5 mW | sign-off `power` |
| netlist against RTL | equivalent | pass | pass, against the patched RTL resynthesized | sign-off `equiv`, `rtl` |
| detailed route | no violation | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | sign-off `routing`, `drc`, `lvs` |
| antenna rule | no violation | met | met (77 diodes added) | sign-off `antenna` |
| port registers' clock arrival from their mean, clock pin slew at typical | 0.5 ns, 150 ps | met, clock pin slew 105 ps | met, clock pin slew 129 ps | sign-off `clocks` |
| SRAM clock pins against their registers | ±0.50 ns | met | met on the 18 SRAM clock pins | `make check-clocks`, `make eco-check-clocks` |
| clock insertion delay, every register | 4.5 ns | 4.521 ns at one transform-engine register | 4.523 ns at the same register (listed), port registers' spread 0.589 ns against 0.80 | `make check-clocks`, signoff/pending |
| static IR drop per rail | 3% | 0.52% VDD, 0.48% VSS, fed at the met5 strap ends | 0.52% | sign-off `ir` |
| soft map stage slack (ECO reserve) | 1.5 ns in the base, met setup in the ECO | 2.49 ns routed, with sign-off's slow-corner parasitics | met, +0.087 ns over its 80 endpoints (the setup miss above is a port path) | `make soft-map-slack`, `make eco-soft-map-slack` |
| slew at every corner (SRAM address pins held to the SDC's 0.5 ns) | 0.5 ns | 132 pins over at ss_100C_1v60, 5 at tt, 0 at ff, worst 0.875 ns | 294 pins over at ss, 77 at tt, 28 at ff, worst 1.991 ns at `slew_buffer29390/A` (a buffer of the ECO's repair) and 1.892 ns at `u_dfe_loop/u_demap/_5470_/B` (the demapper net that run 019 found routed round `u_llr1`), the other pins not sorted by cause | sign-off `electrical`, signoff/pending |
| capacitance | Liberty limits | met | missed on 1 pin at ss, `u_dfe_loop/u_demap/eco_cell_328/X`, 369.5 fF against 339.7 | sign-off `electrical` |
| scan chains and four-state reset | every chain shifts, no control output unknown | 9 chains, 4,330 flops, pass | 9 chains, 4,397 flops, pass | `make scan-shift`, `make reset-x` |
| signal layers, south-edge pin order | met1 to met4, front end's order | as specified | as the base | floorplan check, sign-off `frozen` |

## Testing

The test command is

    make test

and continuous integration runs it through `.ci/run`. It runs the model's
tests, the crossing bench (and its two bad cases, the crossings without the
sample stage and those whose requests a reset cleared at once, which must
fail), the same bench on the ECO revision's crossings with two bad cases of
its own, the testbench with coverage and mutants, and the flow through global
placement with its own checks and `signoff run --early`
on the globally placed database. A run of `.ci/run` on a clean clone of
14b87d1 with an empty home folder passed in 824 s (13.7 minutes, run 023),
within the aim of 20. The flow group takes all of it: synthesis and
floorplan 163 s, global placement 446 s (it shared the CPUs with the
mutants), the checks and their bad cases 164 s, and the early sign-off
50 s. Release 1.0's CI took 1,517 s.

## Building

The flow runs in stages (`make synth`, `make floorplan`, `make place`,
`make cts`, `make groute`, `make route`, `make repair` and `make final`).
Each restarts from the saved database of the stage before when its inputs'
content has changed.

`make signoff` rebuilds what has changed up to the final database, builds
the ECO revision on it, and runs both sign-offs and the project's own
checks. It takes hours (6 hours 41 minutes in run 022), so CI does not run
it. The target fails if any step failed.

The hand-off views go to `build/handoff/base` with `make handoff` and to
`build/handoff/eco` with `make handoff-eco`. Each ends with
`make handoff-check`, which holds the views to each other. Note that the
ECO's views come from a layout that is not signed off. The integration notes
list the views.

The implementation notes in `doc/` describe each stage and check of the flow.
The run table, the run records and a history of the runs are in `runs/`.

## Tools

The project needs these tools, as installed on the build machine:

* `signoff`, the sign-off command, configured in `signoff/ifdfe.toml`,
* OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
  `read_slang`), and the sky130A kit in `$PDK_ROOT`,
* Verilator, Icarus Verilog, Python 3 with NumPy, and pytest (which `.ci/run`
  installs).
