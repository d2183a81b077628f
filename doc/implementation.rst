========================
ifdfe implementation
========================

We build ``ifdfe`` with OpenROAD-flow-scripts, driven stage by stage from
``flow/flow.mk`` with our own Tcl hooks for the floorplan, pins, grid, scan,
clock tree and repair. The top Makefile calls the stages as ``make synth``,
``make floorplan``, ``make place``, ``make cts``, ``make groute``,
``make route``, ``make repair`` and ``make final``. Each stage keeps a content
key, a hash of its inputs (RTL, constraints, the settings of its own and
earlier stages, its scripts) and of the key before it. A stage is redone when
its key changes, whatever the files' dates, and otherwise restarts from its
saved database. The settings are kept by stage in ``flow/settings/``.

Results repeat exactly only at a fixed thread count, so the flow runs on a
pinned 8 threads with a fixed seed (``OR_SEED = 42``), and on 14 for the
detailed route and the routed repair. For example, run 018 rebuilt the
final database of run 012 from a clean checkout, and ``cmp`` found the two
files identical.

Synthesis
=========

Yosys reads the SystemVerilog through slang and keeps the hierarchy of each
unit, so that cells can be counted by unit. Constants at the units' ports are
pushed across the boundaries (``SYNTH_OPT_HIER``). ABC times against the
typical library, which is about 1.95 times faster than ss_100C_1v60, so its
clock period is the slow-corner budget scaled by that, 5,900 ps.

The SRAMs are read through run-time copies of their views, which ``flow.mk``
writes. The LEF copy gives every input an antenna gate area of 0.06 µm², and
the Liberty copy drops the 0.04 ns slew limit on the address and mask pins.
Sign-off holds the address pins to the SDC's 0.5 ns instead (run record 012).

Synthesis of the RTL gives 83,206 cells (run 027), 2.13 times the
requirements' estimate of about 39,000 and over the size check's 1.5 times.
The specification (section Size) gives the count by unit.

Floorplan
=========

The floorplan stage places the SRAMs, keep-outs, pins, tap cells and power
grid by query, and replaces every flop with the mux-D scan cell of its
own family and drive. The floorplan document derives every size and gives
the rules that the floorplan check holds the database to.

Tie cells (``conb_1``) get one site of padding on each side, because some
neighbours that abut them break the npc.2 rule. Each stage sets the padding
again before it legalizes.

Placement
=========

Global placement aims at 60% density (``PLACE_DENSITY``). Routability-driven
placement is off because it diverged (GPL-0323) on the first trial
floorplan, and congestion is judged at global route instead. After global
placement we stitch the scan chains by location (``scan_stitch.tcl``, see
the floorplan document, section Scan) and put a buffer beside every
connected SRAM signal pin (``sram_buffers.tcl``). The SRAM's inputs have a
gate area of only 0.06 µm², so a long wire into one breaks the antenna rule
on met4 even with diodes (run 007: 113 nets into ``din0``). Its outputs may
drive 27.56 fF, which is less than a wire across a channel.

Every ``repair_design`` of the flow keeps a fifth of the slew and capacitance
limits in hand (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20). The margin covers
the wire that detailed routing adds to the global router's estimate. In run
008, before the margin, global route left 1,146 slew violators, and
sign-off found 1,404 pins over the limit. Repair may also swap between cell
families of the same function, such as buf and clkbuf
(``MATCH_CELL_FOOTPRINT = 0``), whose effect alone has not been measured. The optimizer after legalization is
off, because it ignores the ties' padding and fails the placement check
(DPL-0011).

Clock tree
==========

The floorplan document (section Clock tree) describes the tree and its
targets. Before the tree builder runs, ``pre_cts.tcl`` takes the SRAM clock
pins off ``clk_core``, so that one tree serves the registers and the clock
gates. ``clock_branches.tcl`` then puts a clkbuf_16 at each clock port and
builds the SRAMs' own branch.

The stock timing repair after the tree is skipped. The port budgets follow
the built tree, so ``post_cts.tcl`` reads the SDC again and repairs timing
there, with a hold margin of 0.1 ns. It also puts a buffer beside any
register that the tree builder hung on an inner tree net. Such a net feeds
leaf buffers as well, and the router kept it on met1 and met2 (run 008:
``u_xform/active``, 516 ps of slew at the register).

Global route
============

The global router keeps back 0.2 of met1 and met2 and 0.1 of met3 and met4
for the detailed router. Holding back more of met1 and met2 (0.35 and 0.3)
moved wire to met3 and met4 but left 203 overflows after 30 extra
iterations (run 009a), so the reserve stayed as in run 008.

On this outline the first route clears its overflow only in extra
iterations (19 in run 022). The stock repair and antenna steps after the
route stopped with GRT-0232, so ``post_global_route.tcl`` runs them itself
with congestion allowed:

* slew, capacitance and timing repair with the route's parasitics,
* a slew pass for the nets that ``repair_design`` passes over
  (``slew_repair.tcl``), which gives each such driver its largest size and,
  where that is not enough, a buffer halfway to the loads,
* an incremental route of the changed nets,
* antenna diodes with a 30% margin on the ratio, before detailed routing.

A congested route still writes its database so that the floorplan can be
judged from it, and ``flow.mk`` then fails the stage.

Detailed route
==============

The detailed router runs on 14 threads for up to 30 iterations. Run 007 fell
from 67,476 violations to 120 in six iterations and was still falling, so
the cap is well past that. What the route leaves over the antenna ratio is
repaired and routed again, in at most four rounds (run 008 left two nets
after two rounds). Fill cells follow.

Routed repair
=============

Global-route parasitics miss what detailed routing adds, so ``make repair``
repairs the routed database against its extracted wires. It runs three
rounds on the detailed route (``ROUTED_REPAIR_ROUNDS`` in
``flow/settings/route.mk``), an antenna session, and two rounds after it
(``ROUTED_LATE_ROUNDS``), each followed by an antenna session, each round
from a fresh extraction at sign-off's maximum RC for the slow corner and
minimum RC for the fast one. A round repairs slew, capacitance and timing
with buffers, moves only its new and resized cells, and routes only their
nets again. The last round on the detailed route and the rounds after the
antenna session also size up the cells of the paths that their buffers
leave late, without swapping pins: in run 029 one endpoint in
``u_xform/g_product[1].u_cmul`` stayed 0.251 ns late after three rounds of
buffers, and in run 030b four cells sized up met it (+0.061 ns at
sign-off). The nets that a round creates carry no extracted parasitics in
its own session, which is why the second round is needed (setup -0.383 ns
after one round in run 010, +0.365 ns after two in run 011), and the third
(run 027 kept 50 pins over the slew limit at ss after two rounds, on nets
that the second round had created and routed round a detour). Each antenna
session runs in a session of its own, and those after the late rounds also
fill and extract.
``ROUTED_REPAIR = 0`` in ``flow/flow.mk`` turns the stage off, and it then
passes the routed database on unchanged.

Each round runs twice with the same inputs. On a routed database the
incremental global route counts every existing wire as a blockage, including
the wires of the nets that the repair is about to route again, and sends new
nets far round where a channel looks full. In run 011, ``slew_net29023``
had 170 µm between driver and load, got 4,228 µm of guides out to the die's
edge, and reached 2.89 ns of slew. The plan pass therefore repairs, lists
the nets that it would route again and stops. The apply pass frees those
nets' wires before the global route starts, then repairs the same way and
routes. With this, slew at ss went from 321 to 132 pins over the limit (run
record 012). The route of a round also holds back no capacity on top of the
routed wires, which are the real usage, as in the ECO stage's routes: with
the first route's reserve, run 029's rounds detoured 17 of 225, 14 of 85
and 10 of 57 of the nets that they routed again (run record 030).

Antenna diodes are loads to the resizer, which buffers them along with the
gates of a net. In run 028 one repair buffer took 31 diodes of a long net
from three rounds of the route's antenna repair, and 33 pins of that net
were over the slew limit at sign-off. So a round removes the diodes of the
nets over the slew limit before it repairs, puts back those of the nets
that the repair leaves alone, and drops the diodes of every net that it
routes again. The antenna rounds add what the new wires need. In run 030b,
which ended in the antenna session, 101 of the 125 pins over the slew limit
at sign-off were diodes that the session had put on seven long nets, and
the three worst were repair buffers on nets that round 3's route had
detoured. The round after the session starts from its database
(``REPAIR_INPUT``) and keeps the diodes in the repair's view
(``REPAIR_LATE``), since there they are the load over the limit, and the
antenna session after it adds what the nets that it routed again need. In
run 031b this took the pins over the limit at ss from 125 to 73, but the
round's route detoured seven nets in the channels between the west SRAMs
and at their edges, where it counts every kept wire as a blockage, and
those held the worst slew (1.424 ns; ``u_ffc/slew_net29398``, 45 µm of
pins, got 2,263 µm of guides). So in the rounds that
``ROUTED_STRAIGHT_ROUNDS`` lists (round 5), the nets that the route
detoured get guides over their pins' box, 10 µm wider on every side, on
met1 to met4, and the detailed router finds their way there
(``straight_guides`` in ``routed_guides.tcl``). On run 031b's result such a
round routed clean and left 30 pins over the limit at ss and none at tt or
ff, worst 0.610 ns on the clock trunk (run 031c). Such guides for every
net routed again had left the router converging slowly (run 012's trial),
so only the detoured nets get them. The
placement check after legalization leaves out the ties' padding, because
the route's antenna repair can put a diode against a tie (run 029), which
the kit's DRC passes.

A detailed route on a routed database can stop on ``DRT-1231`` when it rips
up the wire of a net whose pin then has no access point, as at
``u_xform/source_region``'s ``RESET_B`` in run 029, although the first
detailed route had reached that pin from scratch. ``make repair`` then
lists the pin and runs the round's apply pass again with that net's wire
destroyed, and every later route of the database, the ECO stage's
included, routes the listed nets afresh. Before its rounds, the antenna
session numbers the diodes from 0 again, because ``repair_antennas`` names
a new diode after the number of diodes in the block and stops when that
name is taken.

Extraction runs in a session of its own, and the repair session only reads
the SPEF. Extraction rewrites the wires in memory, and the detailed router
then reads wires that end on extension points at off-grid SRAM pins as
diagonal segments (DRT-1010).

Final stage
===========

``make final`` runs the flow's finishing steps, which write the netlist,
parasitics and GDS with the SRAMs merged. The placement, tree, global route
and final stages also write timing with the worst paths grouped by unit
(``stage_report.tcl``), cells by unit (``cell_count.tcl``) and pictures of
the layout and of its estimated congestion (``stage_images.tcl``) for the
run records.

Sign-off and own checks
=======================

``make signoff`` rebuilds what has changed up to the final database and runs
``signoff run signoff/ifdfe.toml`` on it. Then it runs our own checks of the
final netlist and database, each with a bad case that must fail. Beside
these it builds the ECO revision on the same database (``make eco-build``),
and once both are done it signs that off too (``make eco-signoff``). Every
step runs, and the target fails if any of them failed.

======================  =========================================  ============================================
target                  what it checks                             bad case that must fail
======================  =========================================  ============================================
check-floorplan-final   the routed database against the floorplan  (CI runs the bad cases on the placed
                        document, utilization in the freeze band   database)
scan-shift              every chain shifts in a gate-level         chain 3 broken, chains 2 and 6 crossed at the
                        simulation, with the chain report's        same position
                        lengths and the netlist's scan cell count
reset-x                 no control output unknown after both       the reset of ``llr_valid`` held inactive,
                        resets from an unknown start state         ``chn_valid`` left unknown
check-clocks            SRAM clock pins, port registers' spread    one SRAM's ``clk0`` moved to the net after
                        and insertion delay, after the tree and    the port buffer
                        on the final database
soft-map-slack          the soft map stage's 80 endpoints at the   ``clk_core`` at 10 ns
                        slow corner with sign-off's parasitics,
                        against the 1.5 ns reserve
======================  =========================================  ============================================

The gate-level simulations run in Icarus with the kit's functional cell
models. Every flop gets a 1 ns unit delay, so that the zero-delay clock tree
cannot race the data.

Neither sign-off run is given ``--record``. Each then compares its figures
with ``runs/signoff.csv`` in the command's ``record`` check, and a separate
``signoff run ... --record`` writes them there (run record 022).

Continuous integration
======================

``make test`` runs two groups side by side. The first runs the model's
tests, checks that the committed vectors are what the model writes, runs the
crossing bench with three seeds on both revisions' crossings (``make
crossing`` and ``make eco-crossing``), each with its bad cases, runs
``signoff run signoff/ifdfe.toml --only lock,design,bench,coverage,mutants``,
and runs the testbench once
more with the flow-control assertions of ``tb/ifdfe_checks.sv`` bound into
the RTL (``make bound-checks``). Each of its three forced faults must fail on
its own assertion.

The second group takes the design through synthesis, floorplan and global
placement, and stops there (``3_3_place_gp.odb``, with the scan chains
stitched). On that database it checks each mode's constraints for anything
that matches nothing and for unconstrained endpoints, the SRAMs' placement,
the supplies after the flow's own connection step, and the grid with its
taps and SRAMs (``ci_check.tcl``, with a bad case), and runs the floorplan
check in the trial band with its five bad cases. Row and site legality of
the standard cells is left to the full flow's detailed placement. It then
checks that the committed feed points of the drop check are what the
floorplan gives, and runs ``signoff run --early`` on the same database
(run 023: 824 s for the whole of ``.ci/run``).

ECO stage
=========

The ECO revision's RTL, model and testbench are patches in ``eco/``, which
``make eco-src`` applies to a copy under ``build/eco/src``. A patch that
needs fuzz or fails a hunk stops the copy. ``make eco-function`` runs the
testbench, coverage and mutants on the copy.

The ECO's layout keeps the base's netlist and adds a patch to it.
``make eco-synth`` synthesizes the patched RTL with the base's settings only
as the reference for equivalence.
``make eco-patch`` maps the threshold logic of ``eco/threshold_logic.sv``,
which is written against the base netlist's own nets, and ``make eco-prove``
checks the patched base netlist against the reference. The patch adds 315
cells and removes 7 (run 030). Since the ECO is counted in cells, the mapping weighs
every cell at 100 plus its area. The units on the soft map and bound paths
are mapped for delay all the same (``eco/eco_map.tcl``), which cost 27
cells in run 026 (308 for 281). The compare cone of
the soft map stage is mapped against the slow corner's delays and without
cells that have four PMOS in series (the or4, nor4 and o41 families): in
run 028 an or4_4 of the cone took 1.690 ns at the slow corner. The mapping leaves
out every cell whose output transition at the slow corner exceeds 0.40 ns at
5 fF behind a 0.45 ns input (``eco/slow_cells.py``). Routed repair could not
mend such a cell and ran out of memory trying (run record 017).

``make eco-layout`` applies the patch to a copy of the base's final
database. A new register joins the clock leaf of the nearest base flip-flop
on a leaf with room, and when that flip-flop is over 20 µm away the register
moves beside it first (run record 019). Each new cell starts at the mean of
the cells that it connects, taken again over 40 rounds so that chains of
new cells settle, and a mean that falls on an SRAM or within 10 µm of one
goes to the nearest point outside (run record 030). Those means weigh every
connection alike and so minimize wire, not delay: in run 030e the compare
cone's last gate sat 450 µm below its one load, drawn there by an input
whose arrival is early, and five wire buffers carried its output back. So
once the patch is connected and legalized, its gates (not its registers,
which stay beside their clock leaves, nor the tie cell) are placed again
against timing (``eco/eco_layout.tcl``). Each connection of a gate weighs 1
where the slack at its load pin is positive, and up to
``ECO_TIMING_WEIGHT`` (20) at the worst pin, with the square of the slack's
share of the worst. The weighted means are taken over 40 rounds and off the
SRAMs again, legalized, and timed, twice (``ECO_TIMING_PASSES``). On run
031's global route, the soft map stage's slack after the first session's
repair read -0.502 ns with the plain means, and -0.193 to +0.035 ns with
the weighted ones, over two to four passes and weights of 10 to 40 (run
record 031). The first session runs twice, as a repair round
does. The plan pass patches, sizes the new cells, repairs slew on every net
that the patch touches and timing through it, legalizes with the base's
cells held, and lists the changed nets. The apply pass frees
those nets' wires, does the same again, and routes only the changed nets,
globally with no capacity reserve over the kept wires and then in detail
(``ECO_GLOBAL_ROUTE = kept``). The setting ``full`` routes every signal net
anew, which sent base nets of the transform engine other ways and broke the
slew and antenna rules (run 015).

``make eco-layout-finish``, which ``make eco-layout`` runs next, then runs
four repair rounds on the detailed route with the routed wires' extracted
parasitics (``eco/eco_repair.tcl``). Each round sizes cells and adds buffers,
and routes only the changed nets again.

No repair of the stage may resize or move a base cell, because the
``[frozen]`` table lets only the plan's cells change. The resizer cannot
hold base cells while it buffers (it stops on a buffer before a held load,
RSZ-3006), so after each of its steps every base cell that it resized gets
its master back, before any legalization. The patch's cells and the
stage's buffers are then sized again with the base held, and in the repair
rounds a buffer goes halfway along each net that a restored driver leaves
over the slew limit. ``ECO_REPAIR_ROUNDS`` sets the number
of rounds and ``ECO_REPAIR_FIRST`` restarts at a later one.

A round can leave timing worse than it found it when its incremental global
route sends nets round a macro. So the last round's result is extracted and
read too, and the stage goes on from the round that ``eco/pick_round.py``
prefers, which it writes to the stage's ``eco_round_kept.txt``. A round that
meets setup and hold comes first, then the one with the fewest slew and
capacitance violators. If no round meets both, the least negative slack
wins. In run 022, for example, the rounds read -0.156, -0.490, -0.903 and
-1.481 ns, and round 1 was kept.

A detour pass, which also frees and routes again the neighbours of any net
that the round's global route detoured, runs only in the rounds that
``ECO_DETOUR_ROUNDS`` lists, none by default. It helps a round's timing and
slew, but it took round 1 of run 020 to 2 hours 35 minutes and left 11
router violations at the iteration limit.

The antenna rounds and fill follow, and then the flow's final steps write
the revision's GDS, netlist and parasitics. The ``[frozen]`` table is
written before the stage (``make eco-frozen``, into the generated
``signoff/ifdfe_eco_frozen.toml``). Its exceptions are the new registers,
the cells of ``eco/frozen_plan.txt`` (none), and the base cells that the
patch removes, as ``eco/eco_apply.tcl`` removes them from the base's final
database. The synthesized base's names miss the buffers that the flow put
among them (run 028: the patch named 7 cells, which keep loads in the final
database, and the stage removed 5 placement buffers). ``make eco-signoff``
first checks that the committed table is what the patch, its pass on the
final database and the plan give now (``make eco-frozen-check``). It then
runs ``signoff run signoff/ifdfe_eco.toml`` and the own checks on the ECO's
netlist and database. Scan shift, four-state reset and soft map slack run with their bad
cases, and the soft map check asks for met setup only, since the ECO's gate
takes the base's 1.5 ns reserve. The clock check runs on the final database
without a bad case.

Hand-off views
==============

``make handoff`` writes the base's views to ``build/handoff/base`` from the
final database and the parasitics of the last sign-off, and
``make handoff-eco`` writes the ECO's to ``build/handoff/eco``. Each ends
with ``make handoff-check``, which holds the views to each other. The
integration notes list the views and what the top must allow for.

Repository
==========

================  ==========================================================
folder            contents
================  ==========================================================
``doc/``          specification, interface, floorplan, implementation, design
                  review table, integration notes
``model/``        bit-exact reference model, its tests, and the vector
                  generator
``rtl/``          SystemVerilog, one module per file, top ``ifdfe``
``tb/``           self-checking top-level testbench, crossing unit bench,
                  gate-level scan and reset benches, SRAM simulation model
``tests/cases/``  testbench vectors written by ``model/gen_vectors.py``, and
                  bad inputs for our own checks
``flow/``         OpenROAD-flow-scripts configuration, settings by stage,
                  constraints by mode, and the flow's Tcl hooks
``scripts/``      floorplan, clock and feed-point scripts, netlist fault
                  writer, twiddle table generator
``eco/``          the ECO revision's patches, netlist patch and stage
``signoff/``      sign-off configuration, generated drop-check feed points,
                  and the pending list
``runs/``         run table, run records and the history of the runs
================  ==========================================================
