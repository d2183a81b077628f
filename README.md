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

![Base revision, final database of run 031b](runs/031-layout.png)

Release 1.0 is commit adfbd71, rebuilt from a clean checkout and put through
both sign-offs in run 022. Neither of its revisions is signed off.

Since then the RTL has three mends, in both revisions (run records 027 and
029). The channel memory is released after a burst that the next
`smp_start` closed late, which had held `chn_ready` low for good. A reset
asserted in the setup window of a crossing's load edge can no longer give
the other side a snapshot that never existed: each crossing samples,
commits two edges later and clears its request at clock edges. A core whose
reset ends while `presetn` is asserted takes no configuration snapshot
until `presetn` is released, so it no longer runs a burst with the
configuration of before both resets. The base has been laid out again from
this RTL in runs 029 to 031, and neither revision passes sign-off yet.

The last finished layouts are of run 031: the base at e1b0b8d (run 031b,
from an empty build folder) and the ECO stage at 4cbc871 on it (run 031e).
The commit after them, d6e7864 (tidied in f80f9bd), adds a second repair
round to the base's routed repair stage. Its trial on run 031b's result (031c) meets every slew
figure listed for the base, but that stage has not been laid out in full,
and the ECO stage has not been run on it (run record 031).

* Base, run 031b: not signed off. Setup and hold are met (+0.047 ns and
  +0.091 ns). A repair round now follows the antenna session with its
  diodes in view, which took the pins over 0.5 ns of slew at ss from 125
  (run 030b) to 73, but that round's route detoured seven nets in the
  channels between the west SRAMs, and they hold the worst pins: 8 are over
  at tt and 2 at ff, worst 1.424 ns. Size stays over (80,577 cells as the
  check counts them against at most 58,500). Clocks, crossings, DRC, LVS,
  antennas, equivalence, bench, coverage and mutants pass, and so do the
  project's own checks (clock insertion 3.892 ns against 4.50, soft map
  stage 1.92 ns against its 1.5 ns reserve). Its sign-off ends
  `SIGNOFF OPEN` with slew and size listed in `signoff/pending`.
* Trial 031c, a second round whose detoured nets get guides over their
  pins' box, on run 031b's result: sign-off's electrical check alone reads
  30 pins over at ss, none at tt or ff, worst 0.610 ns on the clock trunk.
  No other check was run on it.
* ECO, run 031e: not signed off. With the patch's gates placed again
  against timing, it misses setup by 0.266 ns on 2 endpoints of the soft
  map stage (run 030e: 0.779 ns on 26), short of release 1.0's -0.202 ns.
  Slew is over 0.5 ns on 26 pins at ss, 7 at tt and 2 at ff, worst 1.066 ns
  on a repair buffer's net in the channel between two SRAMs. Sign-off
  counts 755 ECO cells against 400 (743 added, 12 removed; run 030e: 831),
  with no base cell moved or resized, and the frozen check passes. Hold,
  clocks, crossings, DRC, LVS, antennas, equivalence with the resynthesized
  patched RTL, the rtl check, bench, coverage and mutants pass. Its
  sign-off ends `SIGNOFF OPEN` on size, slack, electrical and goals,
  listed in `signoff/pending`. Of the project's own checks on it, the soft
  map stage check fails (-0.266 ns against met setup); the others pass.

## Targets

Both columns come from sign-off and the project's own checks on the final
databases of run 031: the base at e1b0b8d from an empty build folder, and
the ECO stage at 4cbc871 on that base (run record 031). Trial 031c's slew
figures, from d6e7864's stage, are in the slew row.

| target | limit | base, run 031b | ECO, run 031e | from |
|---|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | 3,336 | bench `test=workload`, sign-off `bench` |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate in run 022, adfbd71) | 3,888 | bench `test=workload`, `test=symrate` |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | 2 | bench `test=workload` |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | met, +0.047 ns | missed, -0.266 ns on 2 endpoints of the soft map stage, through the patch's compare cone (listed) | sign-off `slack` |
| pclk setup, scan shift in both clocks, hold at ss and ff in both modes | 20 ns, 40 ns, 50 ps uncertainty | met, hold +0.091 ns | met, hold +0.093 ns | sign-off `slack` |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | 99.9% and 98.7% | sign-off `coverage` |
| mutants caught | 85% and 70% | 86.7% and 90% | 86.7% and 95% | sign-off `mutants` |
| cells | about 39,000 (the requirements' estimate), synthesis at most 1.5 times (58,500) | missed: 83,742 after synthesis, 80,577 as the check counts them, 2.07 times the estimate (97,812 placed in the final database) | missed: 83,756 after synthesis of the patched RTL, 80,580 as counted (98,645 placed) | sign-off `size`, signoff/pending |
| ECO size: cells added, removed, moved and resized | 400 | – | missed: 755 (743 added, 12 removed, none moved or resized; the stage's own count, which also takes in its 102 antenna diodes, is 857) | sign-off `goals` (`eco_cells`) |
| frozen against the base: ports, pins, pin order, outline, clock tree, placement, met5 and via4 | unchanged but the listed cells | – | pass (9 of 9), table written from the patch's pass on the base's final database | sign-off `frozen` |
| outline | die area 3,202,800 to 3,202,900 µm² at 46% ± 2 | 3,202,852 µm², 47.5% routed | as the base | floorplan check (freeze band), sign-off `frozen` |
| global route overflow | none | 0 after 38 extra iterations | – (changed nets only, over the kept wires) | global route stage |
| power on the workload, typical corner | none set | 127.5 mW, 81.7 mW of it in the nine SRAMs | 128.0 mW | sign-off `power` |
| netlist against RTL | equivalent | pass | pass: equiv against the resynthesized patched RTL, rtl with the product registers that synthesis removes listed as retimed | sign-off `equiv`, `rtl` |
| detailed route | no violation | 0 router violations, DRC and LVS clean | 0 router violations, DRC and LVS clean | sign-off `routing`, `drc`, `lvs` |
| antenna rule | no violation | met | met | sign-off `antenna` |
| port registers' clock arrival from their mean, clock pin slew at typical | 0.5 ns, 150 ps | met, 0.304 ns at ss, clock pin slew 106.2 ps | met, 0.295 ns at ss, clock pin slew 124.9 ps | sign-off `clocks` |
| SRAM clock pins against their registers | ±0.50 ns | met, -0.210 to +0.300 ns | met, -0.202 to +0.280 ns | `make check-clocks`, `make eco-check-clocks` |
| clock insertion delay, every register | 4.5 ns | met, 3.892 ns at `u_xform/twiddle_re[0][13]`, port registers' spread 0.491 ns against 0.80 (0.312 ns after the tree) | met, 3.889 ns, port registers' spread 0.489 ns | `make check-clocks`, `make eco-check-clocks` |
| static IR drop per rail | 3% | 0.53%, fed at the met5 strap ends | 0.53% | sign-off `ir` |
| soft map stage slack (ECO reserve) | 1.5 ns in the base, met setup in the ECO | 1.92 ns routed, with sign-off's slow-corner parasitics | missed, -0.266 ns (the setup miss above; `make eco-soft-map-slack` fails) | `make soft-map-slack`, `make eco-soft-map-slack` |
| slew at every corner (SRAM address pins held to the SDC's 0.5 ns) | 0.5 ns | 73 pins over at ss_100C_1v60, 8 at tt, 2 at ff, worst 1.424 ns at `u_bank1/sram_in_buffer27693/A`, on nets that the late round's route detoured (listed); trial 031c: 30 at ss, none at tt or ff, worst 0.610 ns on the clock trunk | 26 pins over at ss, 7 at tt, 2 at ff, worst 1.066 ns at `u_bank1/slew_buffer29856/A` (listed) | sign-off `electrical`, signoff/pending |
| capacitance | Liberty limits | met | met | sign-off `electrical` |
| scan chains and four-state reset | every chain shifts, no control output unknown | 9 chains, 4,396 flops, pass | 9 chains, 4,462 flops, pass | `make scan-shift`, `make reset-x`, `make eco-scan-shift`, `make eco-reset-x` |
| signal layers, south-edge pin order | met1 to met4, front end's order | as specified | as the base | floorplan check, sign-off `frozen` |

Against the figures listed before the mends (release 1.0, run 022): the
base's setup is met and its slew count at ss (73) is below release 1.0's
132, but its counts at tt (8 against 5) and ff (2 against 0) and its worst
pin (1.424 against 0.875 ns) are not; run 030b had met the count at tt.
Trial 031c is within all four. The ECO's cell count (755) is below release
1.0's 1,149 and its frozen check passes, but its setup (-0.266 ns) is not
as good as release 1.0's -0.202 ns. `signoff/pending` gives each miss with
its cause and the fixes tried.

## Testing

The test command is

    make test

and continuous integration runs it through `.ci/run`. It runs the model's
tests, the crossing bench (and its two bad cases, the crossings without the
sample stage and those whose requests a reset cleared at once, which must
fail), the same bench on the ECO revision's crossings with two bad cases of
its own, the testbench with coverage and mutants (its `both_resets` run ends
with a core reset released at 24 delays after `presetn` asserts), and the
flow through global placement with its own checks and `signoff run --early`
on the globally placed database. A run of `.ci/run` on a clean clone of
f80f9bd with an empty home folder, pinned to twelve CPUs, passed in 867 s
(14.5 minutes, run 031), within the aim of 20. In run 023 (824 s at 14b87d1) the flow group took all of it:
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
`make handoff-check`, which holds the views to each other; both passed on
run 031's layouts (031b and 031e). Note that neither revision's views come from a layout
that is signed off. The integration notes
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
