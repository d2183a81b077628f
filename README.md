# ifdfe

`ifdfe` is one channel of the iterative frequency-domain decision-feedback
equalizer of a satellite return-link burst demodulator. It takes 256-symbol
blocks of 12-bit I/Q samples with their channel response, equalizes each
block with one radix-4 FFT engine over four SRAM banks and up to two passes of
a four-tap soft decision-feedback loop, and streams 6-bit LLRs to the decoder.
It is built in sky130hd at 80 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, as one flat block that the chip top places eight times.

![Routed layout](runs/layout.png)

Release 1.0 is commit adfbd71. Every figure below comes from one `make
signoff` on a clean clone of it with an empty `build` folder (run 022), which
rebuilt both revisions to GDS, signed off each and ran every own check with
its bad case. Neither revision is signed off. The RTL is frozen (a later RTL
change needs a reason from a report, a review or a failing test, recorded in
`runs/`), and the outline is fixed at 46% utilization and 1.4:1 (die
2,117.84 × 1,512.32 µm, 3,202,852 µm²). The commits after adfbd71 hold the
run's records, the ECO's `[frozen]` table that the run wrote, these notes,
and one change to `make signoff`: adfbd71 passed `--record` to both sign-off
runs, which writes the figures to `runs/signoff.csv` in place of the
command's `record` check (not applicable in run 022); the commits after it
run that check again.

* Base revision, run 022: sign-off ends `SIGNOFF OPEN` with 27 checks
  passing (`lock` finds no locked limits beside a clone's folder and is not
  applicable; `record` as above, with the figures written equal, byte for
  byte, to those committed from runs 012 and 018). The final database gives
  the figures of runs 012, 016 and 018. Setup (+0.303 ns) and hold
  (+0.085 ns) are met in both modes at every corner; DRC, LVS, antennas,
  equivalence and the drop check pass. Open, each in `signoff/pending` with
  its figure, cause and the three fixes tried: slew over 0.5 ns on 132 pins
  at the slow corner and 5 at typical (worst 0.875 ns, mostly on seven
  clock-tree nets), and the project's clock insertion check (4.521 ns
  against 4.50). Every other own check passes.
* ECO revision, run 022: not signed off. The ECO stage (the 462-cell patch
  with the soft map and bound units mapped for delay, four repair rounds on
  the detailed route, round 1 kept since rounds 2 to 4 each left setup
  worse) routed clean, and its sign-off ends `SIGNOFF FAIL` with 26 checks
  passing: DRC, LVS, antennas, equivalence with the resynthesized patched
  RTL (`equiv`), `rtl`, the `[frozen]` table (written from this run's
  stage), clocks (clock pin slew 129 ps at typical), hold (+0.068 ns),
  power, drop, bench, coverage and mutants. It misses setup by 0.202 ns on
  4 endpoints, on a port path from `smp_start`, whose net the patch's
  threshold multiplexers load, to `u_smp_in/smp_ready`; slew on 294 pins at
  ss, 77 at typical and 28 at ff (worst 1.991 ns at a slew buffer of the
  ECO's repair, then 1.892 ns on the demapper net that run 019 found routed
  round `u_llr1`; the other pins were not sorted by cause);
  capacitance on one pin; and its size, 1,149 cells against the goal of
  400. At adfbd71 the setup and slew misses stood under the project's own
  `eco_layout` row only, so the command failed them; the commits after it
  list them as `ifdfe-eco:slack` and `ifdfe-eco:electrical` in
  `signoff/pending`, with the attempts (runs 015, 017, 019 and 022; best
  setup -0.009 ns in run 017, which failed clock pin slew) and their cause.
  Own checks: scan shift, four-state reset and the soft map stage (+0.087
  ns) pass with their bad cases; `eco-check-clocks` fails on the listed
  insertion limit only (4.523 ns). `make handoff-eco` wrote and checked
  the ECO's views from this layout, which is not signed off.
* `make signoff` took 6 hours 41 minutes (24,051 s) and failed, on
  `check-clocks` and `eco-signoff` as above.
* Both sign-offs ran once more at 45fdb6a on run 022's databases (run
  record 022): `SIGNOFF OPEN ifdfe` with 28 passed and `SIGNOFF OPEN
  ifdfe-eco` with 27 passed (open: slack, electrical, goals), the `record`
  check passing in both. The own checks were not run again.

Synthesis counts 83,938 cells, 2.2 times the requirements' estimate of about
39,000. The planned size was corrected to the count of the first synthesis at
four feedback taps (84,000 cells); the design was neither cut nor padded. The
specification (section Size) gives the count by unit.

## Targets

Both columns come from run 022, one `make signoff` on a clean checkout of
adfbd71 (release 1.0) that built both revisions and ran both sign-offs and
every own check, unless a cell names another run. The base's figures equal
those of runs 012, 016 and 018, whose final database run 022 rebuilt.

| target | limit | base, run 022 (adfbd71) | ECO revision, run 022 (adfbd71) | from |
|---|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | 3,336 | bench `test=workload`, sign-off `bench` |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate) | 3,888 | bench `test=workload`, `test=symrate` |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | 2 | bench `test=workload` |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | met, +0.303 ns | missed, -0.202 ns (4 endpoints), from the input port `smp_start`, whose net the patch's threshold multiplexers load, through `u_seq` to `u_smp_in/smp_ready` (run 017: -0.009 ns; run 019: -0.395 ns) | sign-off `slack` |
| pclk setup, scan shift in both clocks, hold at ss and ff in both modes | 20 ns, 40 ns, 50 ps uncertainty | met, hold +0.085 ns | met, hold +0.068 ns | sign-off `slack` |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | 99.9% and 98.7% | sign-off `coverage` |
| mutants caught | 85% and 70% | 86.7% and 95% | 90% and 95% | sign-off `mutants` |
| cells (planned size) | 84,000, synthesis at most 1.5 times | 83,938 after synthesis, 97,981 in the final database | 84,061 after synthesis of the patched RTL | sign-off `size` |
| ECO size: cells added plus base cells moved | 400 | – | 1,149, over (signoff/pending): 856 added, 14 removed, 114 moved, 165 resized; the stage's own count with 77 antenna diodes is 1,112 (run 019: 1,094) | sign-off `goals` (`eco_cells`) |
| frozen against the base: ports, pins, pin order, outline, clock tree, placement, met5 and via4 | unchanged but the listed cells | – | pass: 14 removed and 114 moved base cells and 67 new registers listed (table generated from this run's stage) | sign-off `frozen` |
| outline | die area 3,202,800 to 3,202,900 µm² at 46% ± 2 | 3,202,852 µm², 46.6% routed | as the base | floorplan check (freeze band), sign-off `frozen` |
| global route overflow | none | 0 after 19 extra iterations | – (the changed nets only, over the kept wires) | global route stage |
| power on the workload, typical corner | none set | 122.0 mW, each SRAM at 6 mW | 122.5 mW | sign-off `power` |
| detailed route | no violation | 0 router violations; DRC and LVS clean | 0 router violations; DRC and LVS clean | sign-off `routing`, `drc`, `lvs` |
| antenna rule | no violation | met | met (77 diodes added) | sign-off `antenna` |
| port registers' clock arrival from their mean, clock pin slew at typical | 0.5 ns, 150 ps | met, clock pin slew 105 ps | met, clock pin slew 129 ps | sign-off `clocks` |
| SRAM clock pins against their registers | ±0.50 ns | met | met, 18 SRAM clock pins | `make check-clocks`, `make eco-check-clocks` |
| clock insertion delay, every register | 4.5 ns | 4.521 ns at one transform-engine register | 4.523 ns at the same register (listed); the port registers' spread 0.589 ns against 0.80 | `make check-clocks`, signoff/pending |
| static IR drop per rail | 3% | 0.52% VDD, 0.48% VSS, fed at the met5 strap ends | 0.52% | sign-off `ir` |
| soft map stage slack (ECO reserve) | 1.5 ns in the base, met setup in the ECO | 2.49 ns routed, with sign-off's slow-corner parasitics | met, +0.087 ns over its 80 endpoints (the setup miss above is a port path) | `make soft-map-slack`, `make eco-soft-map-slack` |
| slew at every corner (SRAM address pins held to the SDC's 0.5 ns) | 0.5 ns | 132 pins over at ss_100C_1v60, 5 at tt, 0 at ff; worst 0.875 ns | 294 pins over at ss, 77 at tt, 28 at ff; worst 1.991 ns at `slew_buffer29390/A` and 1.892 ns at the demapper's `u_dfe_loop/u_demap/_5470_/B` (run 019: 140, 28 and 9) | sign-off `electrical`, signoff/pending |
| capacitance | Liberty limits | met | missed on 1 pin at ss: `u_dfe_loop/u_demap/eco_cell_328/X`, 369.5 fF against 339.7 | sign-off `electrical` |
| scan chains and four-state reset | every chain shifts, no control output unknown | 9 chains, 4,330 flops; pass | 9 chains, 4,397 flops; pass | `make scan-shift`, `make reset-x` |
| signal layers, south-edge pin order | met1 to met4, front end's order | as specified | as the base | floorplan check, sign-off `frozen` |
| continuous integration time | 20 minutes | 25 minutes (1,517 s; `.ci/run` on a clean clone of adfbd71 with an empty home folder, beside run 022's base flow; run 018's era: 22 minutes on 516d535) | – | |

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
`signoff run --early` on the placed database. A run of `.ci/run` on a
clean clone of commit adfbd71, with an empty home folder, took 25 minutes
(1,517 s) beside the base flow of run 022, against the aim of 20 (22
minutes on 516d535 beside one detailed route of the ECO; 24 on 5aca1f1 on
the otherwise idle machine). Placement is most of the flow part: in that run its repair with margins
took 8 of its 18 minutes.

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
stage slack (`soft-map-slack`, `soft-map-slack-bad`). Beside these it builds
the ECO revision on that database (`make eco-build`: `eco-synth`,
`eco-patch`, `eco-layout`), and once both are done signs it off (`make
eco-signoff`: `signoff run signoff/ifdfe_eco.toml` and the same own checks
on the ECO's netlist and database, each with its bad case; the ECO's soft map
check asks for met setup, since its gate takes the base's 1.5 ns reserve).
Every step runs, and the target fails if any failed. Run 022 (release
1.0) ran it on a clean checkout of adfbd71 in 6 hours 41 minutes (run record
022): the base ended `SIGNOFF OPEN` with its listed misses and the insertion
check failing as listed, and the ECO's sign-off failed on setup and
electrical, with its own insertion check failing as listed. Run 018 ran it
on 10f5a8b in 4 hours 16 minutes, run 016 on 4d4481c in 4 hours 56.

The ECO revision's RTL, model and bench are patches in `eco/` that
`make eco-src` applies to a copy under `build/eco/src`; `make eco-function`
runs the bench, coverage and mutants on that copy. `make eco-synth` and
`make eco-prove` build the netlist patch (the threshold logic of
`eco/threshold_logic.sv`, written against the base netlist's own nets) and
check it against the ECO's synthesized netlist on the synthesized base: 462
cells added and 3 removed. The units on the soft map and bound paths are
mapped for delay, the rest for fewest cells (`eco/eco_map.tcl`; all for
fewest cells gave 403). The mapping leaves out cells that start over the
slew limit at a light load (`eco/slow_cells.py`), since routed repair could
not mend one of them (run record 017). `make eco-layout` applies the patch to
the base's final database (run records 014, 015, 017, 019 and 020). A new
register joins the clock leaf of the nearest base flip-flop on a leaf with
room and, when that flip-flop is over 20 µm away, moves beside it (run record
019). Its first session runs twice: a plan pass patches, sizes the new cells,
repairs slew on every net that the patch touches and timing through it,
legalizes with the base's cells held and lists the changed nets; the apply
pass frees those nets' wires, does the same again and routes only the changed
nets, globally with no capacity reserve over the kept wires and then in
detail (`ECO_GLOBAL_ROUTE = kept`; `full` routes every signal net anew, as
run 015 did). `make eco-layout-finish`, which `make eco-layout` runs next and
which restarts the stage from that detailed route, then runs four repair
rounds with the routed wires' extracted parasitics (`eco/eco_repair.tcl`:
buffers and cell sizing, only the changed nets routed again;
`ECO_REPAIR_ROUNDS`, and `ECO_REPAIR_FIRST` to restart at a later round). A
round can leave timing worse than it found it, so the last round's result is
extracted and read too, and the stage goes on from the round that
`eco/pick_round.py` prefers (setup and hold met first, then the fewest slew
and capacitance violators, else the least negative setup slack), written to
the stage's `eco_round_kept.txt`. A detour pass, which also frees and routes
again the neighbours of any net that the round's global route detoured, runs
only in the rounds that `ECO_DETOUR_ROUNDS` lists, none by default: in run
020 it took round 1 to 2.5 hours and left 11 router violations. Then come the
antenna rounds and fill, and the flow's final steps, which write the GDS,
netlist and parasitics. `make eco-frozen` writes the `[frozen]` table's
exceptions from the stage's cell report (`signoff/ifdfe_eco_frozen.toml`,
generated), and `make eco-signoff` runs it first, so that the sign-off of a
clean checkout is judged against the table of the layout that it built.

`make handoff` writes the base's hand-off views to `build/handoff/base` and
`make handoff-eco` the ECO's to `build/handoff/eco` (see the integration
notes); each ends with `make handoff-check`, which holds the views to each
other. In run 022 (release 1.0) `make handoff` ran on the base's final database and `make handoff-eco` on the ECO's, which is not signed off, each with the parasitics of its own sign-off, and both passed `make handoff-check` (49 s and 37 s).

The project needs these tools, as installed on the build machine:

* `signoff`, the sign-off command, configured in `signoff/ifdfe.toml`,
* OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
  `read_slang`), and the sky130A kit in `$PDK_ROOT`,
* Verilator, Icarus Verilog, Python 3 with NumPy, and pytest (which `.ci/run`
  installs).
