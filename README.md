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

![Base revision, final database of run 029](runs/029-layout.png)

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
this RTL in run 029, and neither revision passes sign-off yet.

* Base, run 029: not signed off. It missed setup by 0.251 ns on one
  endpoint of the transform's multiplier (`u_xform/g_product[1].u_cmul`),
  behind nets that the routed repair's incremental routes detoured, and
  slew is over 0.5 ns on 106 pins at ss, 21 at tt and 12 at ff, worst
  1.801 ns, most on such nets. Size stays over (80,577 cells as the check
  counts them against at most 58,500). Hold, clocks, crossings, DRC, LVS,
  antennas, equivalence, bench, coverage and mutants pass, and so do the
  project's own checks (clock insertion 3.912 ns against 4.50, soft map
  stage 1.92 ns against its 1.5 ns reserve). Its sign-off ends
  `SIGNOFF OPEN` with setup, slew and size listed in `signoff/pending`.
* ECO, run 029: not signed off. The stage was stopped in its antenna
  session, before its final steps, so these are its own figures. The patch with the mended capture
  (320 cells added with 66 registers, 7 removed) is proved equivalent to
  the patched RTL on the synthesized base. On run 029's final database the
  stage kept repair round 3, which read setup -1.448 ns on the soft map
  stage, 50 slew violators and hold +0.029 ns at the flow's extraction,
  with 874 ECO cells and no base cell moved or resized. The `[frozen]`
  table is now written from the patch's pass on the base's final database,
  and on a trial of the stage on run 028's base sign-off's frozen check
  passed (run record 029).

## Targets

Both columns come from run 029. The base column is sign-off's and the
project's own checks on the final database of `make route` at 840f96b and
`make final` with the flow as at 2367a92. The ECO column gives the ECO
stage's own figures at the flow's extraction, from `make eco-layout` at
d604306 on that database, which was not signed off (run record 029).

| target | limit | base, run 029 (RTL 840f96b, flow 2367a92) | ECO, run 029 stage (d604306), not signed off | from |
|---|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | not read in run 029 (run 028: 3,336) | bench `test=workload`, sign-off `bench` |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate in run 022, adfbd71) | not read in run 029 (run 028: 3,888) | bench `test=workload`, `test=symrate` |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | not read in run 029 (run 028: 2) | bench `test=workload` |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | missed, -0.251 ns on 1 endpoint, `u_xform/g_product[1].u_cmul/re_sum_q[23]`, behind nets that the repair rounds' routes detoured (listed) | -1.448 ns at the stage's extraction after the kept round 3, on the soft map stage; sign-off not run (run 028: -1.640 ns at sign-off) | sign-off `slack` |
| pclk setup, scan shift in both clocks, hold at ss and ff in both modes | 20 ns, 40 ns, 50 ps uncertainty | met, hold +0.091 ns | hold +0.029 ns at the stage's extraction; sign-off not run | sign-off `slack` |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | not run on this RTL (run 028: 99.9% and 98.7%) | sign-off `coverage` |
| mutants caught | 85% and 70% | 86.7% and 90% | not run on this RTL (run 028: 86.7% and 95%) | sign-off `mutants` |
| cells | about 39,000 (the requirements' estimate), synthesis at most 1.5 times (58,500) | missed: 83,742 after synthesis, 80,577 as the check counts them, 2.07 times the estimate (97,848 placed in the final database) | not read for this patch (run 028: 84,258 after synthesis of the patched RTL, 81,054 as counted) | sign-off `size`, signoff/pending |
| ECO size: cells added, removed, moved and resized | 400 | – | 874 by the stage's count after the kept round, before its antenna session: 864 added, 10 removed, no base cell moved or resized; sign-off not run (run 028: 1,278) | sign-off `goals` (`eco_cells`) |
| frozen against the base: ports, pins, pin order, outline, clock tree, placement, met5 and via4 | unchanged but the listed cells | – | not run on this layout; passed on the stage's trial on run 028's base (sign-off's frozen check run alone), with the table written from the patch's pass on the final database | sign-off `frozen` |
| outline | die area 3,202,800 to 3,202,900 µm² at 46% ± 2 | 3,202,852 µm², 47.5% routed | as the base | floorplan check (freeze band), sign-off `frozen` |
| global route overflow | none | 0 after 38 extra iterations | – (changed nets only, over the kept wires) | global route stage |
| power on the workload, typical corner | none set | 127.6 mW, 81.7 mW of it in the nine SRAMs | not run | sign-off `power` |
| netlist against RTL | equivalent | pass | patch proved against the resynthesized patched RTL on the synthesized base (make eco-prove); sign-off not run | sign-off `equiv`, `rtl` |
| detailed route | no violation | 0 router violations, DRC and LVS clean | 0 router violations after each round's route | sign-off `routing`, `drc`, `lvs` |
| antenna rule | no violation | met | the stage was stopped in its antenna session; not read | sign-off `antenna` |
| port registers' clock arrival from their mean, clock pin slew at typical | 0.5 ns, 150 ps | met, 0.312 ns at ss, clock pin slew 106.2 ps | not run | sign-off `clocks` |
| SRAM clock pins against their registers | ±0.50 ns | met, -0.214 to +0.291 ns | not run | `make check-clocks`, `make eco-check-clocks` |
| clock insertion delay, every register | 4.5 ns | met, 3.912 ns at `u_xform/twiddle_re[0][13]`, port registers' spread 0.312 ns against 0.80 | not run | `make check-clocks`, `make eco-check-clocks` |
| static IR drop per rail | 3% | 0.53%, fed at the met5 strap ends | not run | sign-off `ir` |
| soft map stage slack (ECO reserve) | 1.5 ns in the base, met setup in the ECO | 1.92 ns routed, with sign-off's slow-corner parasitics | missed, -1.448 ns at the stage's extraction (the setup miss above) | `make soft-map-slack`, `make eco-soft-map-slack` |
| slew at every corner (SRAM address pins held to the SDC's 0.5 ns) | 0.5 ns | 106 pins over at ss_100C_1v60, 21 at tt, 12 at ff, worst 1.801 ns at `u_xform/g_product[1].u_cmul/place24792/A`, most on nets that the repair rounds' routes detoured (listed) | 50 violators at ss at the stage's extraction after the kept round; sign-off not run | sign-off `electrical`, signoff/pending |
| capacitance | Liberty limits | met | 0 violators at the stage's extraction | sign-off `electrical` |
| scan chains and four-state reset | every chain shifts, no control output unknown | 9 chains, 4,396 flops, pass | 9 chains, 4,462 flops by the stage's scan report; the shift and reset simulations not run | `make scan-shift`, `make reset-x` |
| signal layers, south-edge pin order | met1 to met4, front end's order | as specified | as the base | floorplan check, sign-off `frozen` |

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
6dbaada with an empty home folder, pinned to four CPUs beside the base's
repair stage, passed in 651 s (10.9 minutes, run 029), within the aim of
20. In run 023 (824 s at 14b87d1) the flow group took all of it:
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
