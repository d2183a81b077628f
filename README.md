# ifdfe

`ifdfe` is one channel of the iterative frequency-domain decision-feedback
equalizer of a satellite return-link burst demodulator. It takes 256-symbol
blocks of 12-bit I/Q samples with their channel response, equalizes each
block with one radix-4 FFT engine over four SRAM banks and up to two passes of
a four-tap soft decision-feedback loop, and streams 6-bit LLRs to the decoder.
It is built in sky130hd at 80 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, as one flat block that the chip top places eight times.

![Placed layout](runs/layout.png)

The design is **not signed off**. It has been taken through synthesis,
floorplan and global placement, which continuous integration repeats. A clock
tree and global route were tried on the first floorplan, and global route did
not converge (run 003), so a wider outline with taller pin channels is the
next trial. Routing, GDS and the full sign-off run follow.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | bench `test=workload`, commit fe4b6fe |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 (3,343 at the symbol rate) | bench `test=workload`, `test=symrate`, commit fe4b6fe |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | bench `test=workload`, commit fe4b6fe |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | worst slack +1.22 ns at placement, ideal clocks | run 002 |
| pclk setup | 20 ns | met at placement (within the worst slack above) | run 002 |
| hold at ss and ff | 50 ps uncertainty | not measured (no clock tree yet) | signoff/pending |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | sign-off `coverage`, commit fe4b6fe |
| mutants caught | 85% and 70% | 90% (27 of 30) and 95% (19 of 20) | sign-off `mutants`, commit fe4b6fe |
| cells | about 39,000 | 84,005 after synthesis | run 001, signoff/pending |
| outline | about 1.4:1 at 46% utilization | trial die 2,040.1 × 1,468.8 µm (1.39:1) | `flow/config.mk` |
| static IR drop per rail | 3% | not measured | signoff/pending |
| global route overflow | none | 13,639 tracks on the first floorplan, not converged | run 003, signoff/pending |
| signal layers | met1 to met4 | met1 to met4 in the flow settings | floorplan check |
| south-edge pin order | front end's order | as specified | floorplan check |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `model/` | bit-exact reference model, its tests, and the vector generator |
| `rtl/` | SystemVerilog, one module per file, top `ifdfe` |
| `tb/` | self-checking top-level testbench and the SRAM simulation model |
| `tests/cases/` | testbench vectors written by `model/gen_vectors.py`, and bad inputs for the floorplan check |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, and the flow's Tcl hooks |
| `scripts/` | floorplan check, twiddle table generator |
| `signoff/` | sign-off configuration and the pending list |
| `runs/` | run table and records |

## Building and testing

The test command, which continuous integration runs, is

    make test

It runs the model's tests, checks that the committed vectors are what the
model writes, runs `signoff run signoff/ifdfe.toml --only lock,design,bench,mutants`,
takes the design through synthesis, floorplan and global placement with the
flow's own checks and the floorplan check, and runs `signoff run --early` on
the placed database. `make bench`, `make synth`, `make place` and
`make groute` run single stages, each restarting from the saved database of
the stage before when its inputs' content has changed.

The project needs these tools, as installed on the build machine:

* `signoff`, the sign-off command, configured in `signoff/ifdfe.toml`,
* OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with
  `read_slang`), and the sky130A kit in `$PDK_ROOT`,
* Verilator, Python 3 with NumPy, and pytest (which `.ci/run` installs).
