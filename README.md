# ifdfe

`ifdfe` is one channel of the iterative frequency-domain decision-feedback
equalizer of a satellite return-link burst demodulator. It takes 256-symbol
blocks of 12-bit I/Q samples with their channel response, equalizes each
block with one radix-4 FFT engine over four SRAM banks and up to two passes of
a four-tap soft decision-feedback loop, and streams 6-bit LLRs to the decoder.
It is built in sky130hd at 80 MHz with nine `sky130_sram_1kbyte_1rw1r_32x256_8`
macros, as one flat block that the chip top places eight times.

![Routed layout](runs/layout.png)

The design is **not signed off**. The RTL is frozen (a later RTL change needs
a reason from a report, a review or a failing test, recorded in `runs/`),
and the outline is
fixed at 46% utilization and 1.4:1 (die 2,117.84 × 1,512.32 µm, 3,202,852
µm²). Run 008 took the frozen design to GDS with detailed routing run to the
end and no router violations, and the full sign-off on it ends `SIGNOFF OPEN` (26
checks pass). It passes timing in both modes at every corner, DRC, LVS, routing, the rtl check and the drop
check. Open are two antenna nets, slew over 0.5 ns on nets that detailed
routing detoured in the transform engine, unbuffered `scan_out` ports, four
clock pins over the typical-corner clock slew limit, and the latest register
22 ps beyond the project's insertion limit. Every open item is in
`signoff/pending` with its figure and cause.

## Targets

| target | limit | measured | from |
|---|---|---|---|
| block period, two passes of 16QAM, samples every cycle (`block_cycles`) | 4,096 cycles | 3,336 | bench `test=workload`, frozen RTL (commit fe550e5), run 008 |
| latency, last sample to last LLR (`latency_cycles`) | 4,096 cycles | 3,888 on the frozen RTL (3,343 at the symbol rate, commit fe4b6fe) | bench `test=workload`, `test=symrate`, run 008 |
| decision recursion (`decision_cycles`) | 2 cycles a symbol | 2 | bench `test=workload`, frozen RTL, run 008 |
| clk_core setup at ss_100C_1v60, 5% OCV, 0.35 ns uncertainty | 12.5 ns | met, worst slack +0.078 ns over both modes and all corners, extracted | sign-off `slack`, run 008 |
| pclk setup, and scan shift in both clocks | 20 ns, 40 ns | met | sign-off `slack`, run 008 |
| hold at ss and ff, both modes | 50 ps uncertainty | met, worst slack +0.045 ns | sign-off `slack`, run 008 |
| RTL line and branch coverage | 90% | 99.9% and 98.7% | sign-off `coverage`, frozen RTL, run 008 |
| mutants caught | 85% and 70% | 86.7% and 95% | sign-off `mutants`, frozen RTL, run 008 |
| cells | about 39,000 | 83,938 after synthesis, 97,577 placed in the final database | run 008, signoff/pending |
| outline | about 1.4:1 at 46% utilization | die 2,117.84 × 1,512.32 µm (1.400:1), 45.6% routed | run 008, floorplan check (freeze band) |
| global route overflow | none | 0 | run 008 |
| power on the workload, typical corner | none set | 121.5 mW, each SRAM at 6 mW | sign-off `power`, run 008 |
| detailed route | no violation | 0 router violations, DRC and LVS clean | run 008, sign-off `routing`, `drc`, `lvs` |
| antenna rule | no violation | 2 nets on met3 | sign-off `antenna`, run 008, signoff/pending |
| port registers' clock arrival from their mean | 0.5 ns | met | sign-off `clocks`, run 008 |
| clock pin slew at typical | 150 ps | 516 ps on 4 pins | sign-off `clocks`, run 008, signoff/pending |
| SRAM clock pins against their registers | ±0.50 ns | -0.03 to +0.26 ns routed | run 008, `make check-clocks` |
| clock insertion delay, every register | 4.5 ns | 4.522 ns at one transform-engine register | run 008, `make check-clocks`, signoff/pending |
| static IR drop per rail | 3% | 0.51% VDD, 0.48% VSS, fed at the met5 strap ends | sign-off `ir`, run 008 |
| soft map stage slack (ECO reserve) | 1.5 ns | 2.34 ns routed | `make soft-map-slack`, run 008 |
| slew at every corner | 0.5 ns | 1,404 pins over at ss_100C_1v60, worst 2.08 ns | sign-off `electrical`, run 008, signoff/pending |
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
