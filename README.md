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

![Base revision, final database of run 028](runs/028-layout.png)

Release 1.0 is commit adfbd71, rebuilt from a clean checkout and put through
both sign-offs in run 022. Neither of its revisions is signed off.

Since then the RTL has two mends, in both revisions (run record 027). The
channel memory is released after a burst that the next `smp_start` closed
late, which had held `chn_ready` low for good. A reset asserted in the setup
window of a crossing's load edge can no longer give the other side a
snapshot that never existed: each crossing samples, commits two edges later
and clears its request at clock edges. Both revisions have been laid out
again from the mended RTL and put through sign-off in run 028; neither
passes yet.

* Base, run 028: not signed off. Its sign-off ends `SIGNOFF OPEN` on two
  listed misses: slew (49 pins over 0.5 ns at ss, 3 at tt, 1 at ff, on nets
  that the routed repair created or detoured and on one net that the
  antenna rounds loaded with 31 diodes) and size (80,066 cells as the check
  counts them against at most 58,500). Setup (+0.160 ns), hold, clocks,
  DRC, LVS, antennas, equivalence, bench, coverage and mutants pass, and so
  do the project's own checks, the clock check included (insertion
  4.094 ns against 4.50).
* ECO, run 028: not signed off. The ECO stage ran on run 028's base with
  the mended patch (319 cells added with 66 registers and 7 removed, proved
  equivalent to the patched RTL; bench, coverage, mutants and the ECO's
  crossing bench pass). Its sign-off ends `SIGNOFF FAIL`: setup misses by
  1.640 ns on 80 endpoints of the soft map stage, through the patch's
  compare cone; slew is over on 73, 45 and 8 pins; `eco_cells` is 1,278
  against 400; and `frozen` fails on 185 base cells that the stage's repair
  moved or resized outside the table. DRC, LVS, antennas, equivalence,
  clocks and hold pass. With the frozen miss listed in `signoff/pending`
  too, a second sign-off of the same layout ends `SIGNOFF OPEN` (26
  passed). Of the project's ECO checks, the soft map stage's fails with
  the setup miss, and the others pass.

## Targets

Both columns come from run 028: `make final` from an empty build folder at
1a83e64 (the mended RTL of 31cb327), then `make eco-layout` on that final
database at 17adcd0, each revision's sign-off and the project's own
checks.

| target | limit | base, run 028 (1a83e64) | ECO, run 028 (17adcd0) | from |
|---|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | 3,336 | bench `test=workload`, sign-off `bench` |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate in run 022, adfbd71) | 3,888 | bench `test=workload`, `test=symrate` |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | 2 | bench `test=workload` |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | met, +0.160 ns | missed, -1.640 ns on 80 endpoints of the soft map stage, from `u_dfe_loop/z_re[13]` through the patch's compare cone to `u_dfe_loop/u_demap/tap_select[14]` | sign-off `slack` |
| pclk setup, scan shift in both clocks, hold at ss and ff in both modes | 20 ns, 40 ns, 50 ps uncertainty | met, hold +0.089 ns | met, hold +0.088 ns | sign-off `slack` |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | 99.9% and 98.7% | sign-off `coverage` |
| mutants caught | 85% and 70% | 86.7% and 90% | 86.7% and 95% | sign-off `mutants` |
| cells | about 39,000 (the requirements' estimate), synthesis at most 1.5 times (58,500) | missed: 83,206 after synthesis, 80,066 as the check counts them, 2.05 times the estimate (97,723 placed in the final database) | missed: 84,258 after synthesis of the patched RTL, 81,054 as counted | sign-off `size`, signoff/pending |
| ECO size: cells added, removed, moved and resized | 400 | – | 1,278, over (the stage's own count is 1,196: 902 added with 98 antenna diodes, 5 removed, 289 moved or resized) | sign-off `goals` (`eco_cells`) |
| frozen against the base: ports, pins, pin order, outline, clock tree, placement, met5 and via4 | unchanged but the listed cells | – | fails: 185 base cells moved or resized outside the table, which is generated from the patch with an empty plan (listed) | sign-off `frozen` |
| outline | die area 3,202,800 to 3,202,900 µm² at 46% ± 2 | 3,202,852 µm², 47.3% routed | as the base | floorplan check (freeze band), sign-off `frozen` |
| global route overflow | none | 0 after 17 extra iterations | – (changed nets only, over the kept wires; 70 of 925 detoured) | global route stage |
| power on the workload, typical corner | none set | 127.9 mW, 81.7 mW of it in the nine SRAMs | 128.5 mW | sign-off `power` |
| netlist against RTL | equivalent | pass | pass, against the patched RTL resynthesized | sign-off `equiv`, `rtl` |
| detailed route | no violation | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | sign-off `routing`, `drc`, `lvs` |
| antenna rule | no violation | met | met (98 diodes added) | sign-off `antenna` |
| port registers' clock arrival from their mean, clock pin slew at typical | 0.5 ns, 150 ps | met, 0.147 ns at ss, clock pin slew 106.6 ps | met, 0.148 ns at ss, clock pin slew 116.5 ps | sign-off `clocks` |
| SRAM clock pins against their registers | ±0.50 ns | met, -0.172 to +0.136 ns | met, -0.188 to +0.129 ns | `make check-clocks`, `make eco-check-clocks` |
| clock insertion delay, every register | 4.5 ns | met, 4.094 ns at `u_coef/coefficient_imag[12]`, port registers' spread 0.307 ns against 0.80 | met, 4.069 ns at the same register, port registers' spread 0.276 ns | `make check-clocks`, `make eco-check-clocks` |
| static IR drop per rail | 3% | 0.53% VDD, 0.50% VSS, fed at the met5 strap ends | 0.54% VDD, 0.50% VSS | sign-off `ir` |
| soft map stage slack (ECO reserve) | 1.5 ns in the base, met setup in the ECO | 2.11 ns routed, with sign-off's slow-corner parasitics | missed, -1.640 ns over its 80 endpoints (the setup miss above) | `make soft-map-slack`, `make eco-soft-map-slack` |
| slew at every corner (SRAM address pins held to the SDC's 0.5 ns) | 0.5 ns | 49 pins over at ss_100C_1v60, 3 at tt, 1 at ff, worst 1.208 ns at `u_ffc/slew_buffer29229/A`; 33 of them on one net with 31 antenna diodes, the rest on nets of the routed repair (listed) | 73 pins over at ss, 45 at tt, 8 at ff, worst 1.553 ns at `u_dfe_loop/u_demap/_5499_/A` and 1.547 ns at `u_dfe_loop/z_im[0]`'s enable, not sorted by cause (listed) | sign-off `electrical`, signoff/pending |
| capacitance | Liberty limits | met | met | sign-off `electrical` |
| scan chains and four-state reset | every chain shifts, no control output unknown | 9 chains, 4,394 flops, pass | 9 chains, 4,460 flops, pass | `make scan-shift`, `make reset-x` |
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
17adcd0 with an empty home folder, pinned to four CPUs beside a sign-off
run and the ECO stage, passed in 939 s (15.7 minutes, run 028), within the
aim of 20. In run 023 (824 s at 14b87d1) the flow group took all of it:
synthesis and floorplan 163 s, global placement 446 s (it shared the CPUs
with the mutants), the checks and their bad cases 164 s, and the early
sign-off 50 s. Release 1.0's CI took 1,517 s.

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
