# ifdfe

`ifdfe` is one channel of the iterative frequency-domain decision-feedback
equalizer of a satellite return-link burst demodulator. It takes 256-symbol
blocks of 12-bit I/Q samples with their channel response, equalizes each
block with one radix-4 FFT engine over four SRAM banks and up to two passes of
a four-tap soft decision-feedback loop, and streams 6-bit LLRs to the decoder.
It is built in sky130hd at 80 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, as one flat block that the chip top places eight times.

![Routed layout](runs/layout.png)

The design is **not signed off**. It has been taken once through every stage
to GDS (run 007), and the full sign-off has run on that database in both
modes. Detailed routing was capped at six iterations for this first pass,
which left 120 violations (116 markers in sign-off's check, 21 of them
shorts), mostly on met1, while the count was still falling steeply. Setup
misses by 0.477 ns on 11 endpoints of the transform engine, behind nets
that the global router detoured. Every open item is in `signoff/pending`
with its figure and cause.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | bench `test=workload`, commit fe4b6fe |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate) | bench `test=workload`, `test=symrate`, commit fe4b6fe |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | bench `test=workload`, commit fe4b6fe |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | worst slack -0.477 ns on 11 endpoints, extracted | sign-off `slack`, run 007 |
| pclk setup, and scan shift in both clocks | 20 ns, 40 ns | met | sign-off `slack`, run 007 |
| hold at ss and ff, both modes | 50 ps uncertainty | met | sign-off `slack`, run 007 |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | sign-off `coverage`, commit fe4b6fe |
| mutants caught | 85% and 70% | 90% (27 of 30) and 95% (19 of 20) | sign-off `mutants`, commit fe4b6fe |
| cells | about 39,000 | 84,005 after synthesis, 98,106 after global route | runs 001 and 007, signoff/pending |
| outline | about 1.4:1 at 46% utilization | die 2,113.24 × 1,558.56 µm (1.356:1), 43.3% routed | runs 004 and 007, floorplan check |
| global route overflow | none | 0 | run 007 |
| power on the workload, typical corner | none set | 122 mW, each SRAM at 6 mW | sign-off `power`, run 007 |
| detailed route | no violation | 116 markers, 21 shorts, after six iterations | run 007, signoff/pending |
| antenna rule | no violation | 113 nets into SRAM data pins | run 007, signoff/pending |
| port registers' clock arrival from their mean | 0.5 ns | 0.566 ns at `u_chn_in` | sign-off `clocks`, run 007 |
| clock pin slew at typical | 150 ps | 480 ps on 5 pins | sign-off `clocks`, run 007 |
| SRAM clock pins against their registers | ±0.50 ns | +0.04 to +0.59 ns routed (+0.13 to +0.23 after the tree) | runs 005 and 007, `make check-clocks` |
| static IR drop per rail | 3% | 0.51% VDD, 0.44% VSS, fed at the met5 strap ends | sign-off `ir`, run 007 |
| soft map stage slack (ECO reserve) | 1.5 ns | 2.41 ns routed | `make soft-map-slack`, run 007 |
| signal layers | met1 to met4 | met1 to met4 | floorplan check |
| south-edge pin order | front end's order | as specified | floorplan check |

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

It runs the model's tests, checks that the committed vectors are what the
model writes, runs the crossing unit bench, runs
`signoff run signoff/ifdfe.toml --only lock,design,bench,coverage,mutants`,
takes the design through synthesis, floorplan and global placement with the
flow's own checks and the floorplan check (and its bad cases), checks that the
committed drop-check feed points are what the floorplan gives, and runs
`signoff run --early` on the placed database.

The later stages run with `make cts`, `make groute`, `make route` and
`make final`, each restarting from the saved database of the stage before
when its inputs' content has changed. `make signoff` runs the full sign-off on
the final database. The project's own checks of the final netlist and
database are `make scan-shift` and `make reset-x` (Icarus gate-level
simulations, each with a `-bad` target that must fail), `make check-clocks`
(`make check-clocks-bad`), `make soft-map-slack` and
`make -f flow/flow.mk check-floorplan-final`.

The project needs these tools, as installed on the build machine:

* `signoff`, the sign-off command, configured in `signoff/ifdfe.toml`,
* OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
  `read_slang`), and the sky130A kit in `$PDK_ROOT`,
* Verilator, Icarus Verilog, Python 3 with NumPy, and pytest (which `.ci/run`
  installs).
