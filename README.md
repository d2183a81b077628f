# ifdfe

`ifdfe` is one channel of the iterative frequency-domain decision-feedback
equalizer of a satellite return-link burst demodulator. It takes 256-symbol
blocks of 12-bit I/Q samples with their channel response, equalizes each
block with one radix-4 FFT engine over four SRAM banks and up to two passes of
a four-tap soft decision-feedback loop, and streams 6-bit LLRs to the decoder.
It is built in sky130hd at 80 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, as one flat block that the chip top places eight times.

![Routed layout](runs/layout.png)

Neither revision is signed off, and no commit is named release 1.0: the
figures below come from stage-by-stage runs whose content keys matched the
commits named, not from one `make signoff` on a clean checkout. The RTL is
frozen (a later RTL change needs a reason from a report, a review or a
failing test, recorded in `runs/`), and the outline is fixed at 46%
utilization and 1.4:1 (die 2,117.84 × 1,512.32 µm, 3,202,852 µm²).

* Base revision, run 012 (repair and final stages at commit e5b01d1, on
  run 010's detailed route; sign-off run on a checkout of 9e37cdc): sign-off
  ends `SIGNOFF OPEN` with 29 checks passing. Setup (+0.303 ns) and hold
  (+0.085 ns) are met in both modes at every corner; DRC, LVS, antennas,
  equivalence and the drop check pass. Open, each in `signoff/pending` with
  its figure, cause and the three fixes tried: slew over 0.5 ns on 132 pins
  at the slow corner and 5 at typical (worst 0.875 ns, mostly on seven
  clock-tree nets), and the project's clock insertion check (4.521 ns
  against 4.50).
* ECO revision: not signed off. Run 013 applied the netlist patch to run
  012's final database with the ECO stage of commit 9e37cdc (placement,
  sizing, repair, then a second pass that frees the wires around the new
  cells and routes). Sign-off of the placed and repaired ECO netlist (the
  stage's first pass, made to write its database) passes
  equivalence with the resynthesized patched RTL (`equiv`), `rtl`, the
  `[frozen]` table against the base (ports, pins, pin order, outline, clock
  tree, placement, met5 and via4), structure and crossings; the bench,
  coverage and mutants pass on the patched RTL. Its size is 589 cells
  against the goal of 400. Its detailed route ended at 16 violations after
  30 iterations, and the antenna round's route then stopped with DRT-0352
  (congested guides), so it has no routed database, GDS, layout sign-off or
  hand-off views yet. Both are in `signoff/pending`.

Synthesis counts 83,938 cells, 2.2 times the requirements' estimate of about
39,000. The planned size was corrected to the count of the first synthesis at
four feedback taps (84,000 cells); the design was neither cut nor padded. The
specification (section Size) gives the count by unit.

## Targets

The base column comes from run 012 (repair and final stages at commit
e5b01d1, earlier stages run 010's, whose content keys match; sign-off and own
checks on a checkout of 9e37cdc), the ECO column from run 013 (`make eco-layout` steps on run 012's final database; sign-off of the placed and repaired netlist with `--only lock,design,size,equiv,rtl,structure,crossings,frozen,goals`; `make eco-function`), unless a
cell names another run.

| target | limit | base, run 012 | ECO revision, run 013 | from |
|---|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | 3,336 | bench `test=workload`, sign-off `bench` |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate) | 3,888 | bench `test=workload`, `test=symrate` |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | 2 | bench `test=workload` |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | met, +0.303 ns | not run: no routed database (-0.232 ns at placement, -6.38 ns at global route) | sign-off `slack` |
| pclk setup, scan shift in both clocks, hold at ss and ff in both modes | 20 ns, 40 ns, 50 ps uncertainty | met, hold +0.085 ns | not run: no routed database | sign-off `slack` |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | 99.9% and 98.7% | sign-off `coverage` |
| mutants caught | 85% and 70% | 86.7% and 95% | 90% and 95% | sign-off `mutants` |
| cells (planned size) | 84,000, synthesis at most 1.5 times | 83,938 after synthesis, 97,981 in the final database | 84,061 after synthesis of the patched RTL | sign-off `size` |
| ECO size: cells added plus base cells moved | 400 | – | 589, over (signoff/pending) | sign-off `goals` (`eco_cells`) |
| frozen against the base: ports, pins, pin order, outline, clock tree, placement, met5 and via4 | unchanged but the listed cells | – | pass: 12 removed and 9 moved base cells and 67 new registers listed (generated table) | sign-off `frozen` |
| outline | die area 3,202,800 to 3,202,900 µm² at 46% ± 2 | 3,202,852 µm², 46.6% routed | as the base | floorplan check (freeze band), sign-off `frozen` |
| global route overflow | none | 0 after 19 extra iterations (run 010) | – | global route stage |
| power on the workload, typical corner | none set | 122.0 mW, each SRAM at 6 mW | not run: no routed database | sign-off `power` |
| detailed route | no violation | 0 router violations; DRC and LVS clean | not met: 16 router violations after 30 iterations, then DRT-0352 in the antenna round | sign-off `routing`, `drc`, `lvs` |
| antenna rule | no violation | met | not run: no routed database | sign-off `antenna` |
| port registers' clock arrival from their mean, clock pin slew at typical | 0.5 ns, 150 ps | met | not run: no routed database | sign-off `clocks` |
| SRAM clock pins against their registers | ±0.50 ns | met | not run: no routed database | `make check-clocks` |
| clock insertion delay, every register | 4.5 ns | 4.521 ns at one transform-engine register | not run: no routed database | `make check-clocks`, signoff/pending |
| static IR drop per rail | 3% | 0.52% VDD, 0.48% VSS, fed at the met5 strap ends | not run: no routed database | sign-off `ir` |
| soft map stage slack (ECO reserve) | 1.5 ns | 2.49 ns routed, with sign-off's slow-corner parasitics | not run: no routed database (1.35 ns at placement) | `make soft-map-slack` |
| slew at every corner (SRAM address pins held to the SDC's 0.5 ns) | 0.5 ns | 132 pins over at ss_100C_1v60, 5 at tt, 0 at ff; worst 0.875 ns | not run: no routed database | sign-off `electrical`, signoff/pending |
| capacitance | Liberty limits | met | not run: no routed database | sign-off `electrical` |
| scan chains and four-state reset | every chain shifts, no control output unknown | 9 chains, 4,330 flops; pass | 9 chains, 4,397 flops in the chain report; shift not run | `make scan-shift`, `make reset-x` |
| signal layers, south-edge pin order | met1 to met4, front end's order | as specified | as the base | floorplan check, sign-off `frozen` |
| continuous integration time | 20 minutes | 22 minutes (1,327 s; `.ci/run` on a clean clone of 516d535 with an empty home folder, beside one detailed route of the ECO) | – | |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, design review table, integration notes |
| `model/` | bit-exact reference model, its tests, and the vector generator |
| `rtl/` | SystemVerilog, one module per file, top `ifdfe` |
| `tb/` | self-checking top-level testbench, crossing unit bench, gate-level scan and reset benches, SRAM simulation model |
| `tests/cases/` | testbench vectors written by `model/gen_vectors.py`, and bad inputs for the project's own checks |
| `flow/` | OpenROAD-flow-scripts configuration, settings by stage, constraints by mode, and the flow's Tcl hooks |
| `scripts/` | floorplan, clock and feed-point scripts, netlist fault writer, twiddle table generator |
| `signoff/` | sign-off configuration, generated drop-check feed points, and the pending list |
| `runs/` | run table and records |

## Building and testing

The test command, which continuous integration runs, is

    make test

It runs two groups side by side. The first runs the model's tests, checks
that the committed vectors are what the model writes, runs the crossing unit
bench, runs `signoff run signoff/ifdfe.toml --only
lock,design,bench,coverage,mutants`, and runs the bench once more with the
flow-control assertions of `tb/ifdfe_checks.sv` bound into the RTL
(`make bound-checks`, whose forced faults must fail). The second takes the
design through synthesis, floorplan and global placement with the flow's own
checks and the floorplan check (and its bad cases), checks that the committed
drop-check feed points are what the floorplan gives, and runs
`signoff run --early` on the placed database. A dry run of `.ci/run` on a
clean clone of commit 516d535, with an empty home folder, took 22 minutes
(1,327 s) beside one detailed route of the ECO on the build machine, against
the aim of 20 (one of 5aca1f1 on the otherwise idle machine took 24).
Placement is most of the flow part: its repair with margins takes 5 of its
17 minutes.

The later stages run with `make cts`, `make groute`, `make route`,
`make repair` and `make final`, each restarting from the saved database of
the stage before when its inputs' content has changed. `make repair` is the
repair on the routed database, in two rounds, each from an extraction at
sign-off's maximum and minimum RC: slew, capacitance and timing repaired with
buffers, only their nets routed again, and antenna rounds in a session of
their own (`ROUTED_REPAIR = 0` in `flow/flow.mk` switches it off). Each
round runs twice: a plan pass lists the nets that it will route again, and
the apply pass frees their wires before the incremental global route, which
otherwise counts them as blockages and sends the new nets far round (run
record 012).

`make signoff` rebuilds what has changed up to the final database, runs
`signoff run` on it, and then every own check of the final netlist and
database with its bad case: the floorplan check in the freeze band
(`check-floorplan-final`, which covers utilization), the scan shift through
every chain and the four-state reset simulation (Icarus gate-level, with
`scan-shift-bad` and `reset-x-bad`), the clock arrival and insertion check
with routed parasitics (`check-clocks`, `check-clocks-bad`), and the soft map
stage slack (`soft-map-slack`, `soft-map-slack-bad`). It then builds the ECO
revision on that database (`make eco-build`: `eco-synth`, `eco-patch`,
`eco-layout`) and signs it off (`make eco-signoff`: `signoff run
signoff/ifdfe_eco.toml` and the same own checks on the ECO's netlist and
database, each with its bad case). Every step runs, and the target fails if
any failed. In this form it has not run from a clean checkout: run 012 and
run 013 ran its steps one by one.

The ECO revision's RTL, model and bench are patches in `eco/` that
`make eco-src` applies to a copy under `build/eco/src`; `make eco-function`
runs the bench, coverage and mutants on that copy. `make eco-synth` and
`make eco-prove` build the netlist patch (the threshold logic of
`eco/threshold_logic.sv`, written against the base netlist's own nets) and
check it against the ECO's synthesized netlist on the synthesized base: 370
cells added and 3 removed. `make eco-layout` applies it to the base's final
database in two passes (run record 013): the plan pass patches, sizes the
new cells, repairs the nets that new cells drive and lists what changed; the
apply pass frees the wires of those nets and of every net on a base cell
within 10 µm of a new cell, does the same again, and routes. `make
eco-frozen` writes the `[frozen]` table's exceptions from the stage's cell
report (`signoff/ifdfe_eco_frozen.toml`, generated).

`make handoff` writes the base's hand-off views to `build/handoff/base` and
`make handoff-eco` the ECO's to `build/handoff/eco` (see the integration
notes); each ends with `make handoff-check`, which holds the views to each
other. `make handoff` ran on run 012's database with the parasitics of its sign-off run and passed `make handoff-check`; the ECO revision has no views yet.

The project needs these tools, as installed on the build machine:

* `signoff`, the sign-off command, configured in `signoff/ifdfe.toml`,
* OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
  `read_slang`), and the sky130A kit in `$PDK_ROOT`,
* Verilator, Icarus Verilog, Python 3 with NumPy, and pytest (which `.ci/run`
  installs).
