==================
ifdfe floorplan
==================

The nine SRAMs of ``ifdfe`` stand in three columns of three rows, and the
logic fills two columns between them, three channels between the rows and
two narrow strips outside the outer columns. Every figure below is derived
in the flow's floorplan scripts from the core box and the SRAM's LEF, so a
new outline moves everything with it. The outline is fixed at RTL freeze.

Outline
=======

The outline is sized from the routed cell area of the first full pass
(run 007), 0.6489 mm² of cells and taps with fill and decap left out, at
46% utilization (cells and taps over the core area outside the SRAMs) and a
die of 1.4:1. The specification gives the derivation. Each SRAM is
479.78 × 397.5 µm, so the nine take 1.716 mm², and the core needs
0.6489 / 0.46 + 1.716 = 3.127 mm². Its sizes are whole sites (0.46 µm)
across and whole rows (2.72 µm) up:

==============  ======================================  ====================
item            value                                   note
==============  ======================================  ====================
die             2,117.84 × 1,512.32 µm, 3.2029 mm²      core plus about
                                                        10 µm on each side
core            (10.12, 10.88) to (2,107.72, 1,501.44)  4,560 sites × 548
                                                        rows
core size       2,097.60 × 1,490.56 µm, 3.127 mm²
outside SRAMs   1.410 mm²                               0.6489 mm² is 46.0%
die ratio       1.400:1                                 1.35 to 1.45
==============  ======================================  ====================

The requirement asks for a rectangle of about 1.4:1 and gives the ratio to
one decimal place, so we hold the die's width over its height to 1.35 to
1.45.

Two trial outlines came before. The first (2,020 × 1,447 µm core, 0.55 mm²
of cells estimated) failed global route, because its channels could not
carry the SRAMs' buses (run 003). The second (2,093.0 × 1,536.8 µm) routed
with channels of 103.0, 126.9 and 113.1 µm (run 004) but was only 43.3%
utilized once routed (run 007). The frozen outline is 4.6 µm wider and
46.2 µm lower than the second trial, so its channels are 48 µm lower in
all. The RTL change at freeze takes about 96 read-data nets out of C12,
and a buffer beside each SRAM pin keeps the pins' stubs short.

Columns and rows
================

From west to east the core holds a 25.3 µm strip, column A, logic column
L1, column B, logic column L2, column C and a 17.02 µm strip. The strips
carry the routes to the SRAMs' side-edge pins (``addr0[7:1]``, ``csb0`` and
``web0`` on the west edge, ``addr1[3:1]`` and ``csb1`` on the east edge).
Rows are cut 2 µm around each SRAM and taps need rows of 14 µm or more, so
the east strip is 17.02 µm rather than 15.

L1 holds the transform engine and the coefficient unit, 0.38 mm² of cells
after placement. At 62% local density that needs 0.61 mm², or
400 µm over the core height. We take 389.6 µm (64%), because some of those
cells sit in the channels beside L1. L2 takes what is left, 226.3 µm. It
holds the decision loop, demapper, LLR output, sequencer, registers and
crossings, 0.18 mm², so it is 52% dense.

=====  ============  ===========
item   west edge µm  width µm
=====  ============  ===========
A      35.42         479.78
L1     515.20        389.62
B      904.82        479.78
L2     1,384.60      226.32
C      1,610.92      479.78
=====  ============  ===========

Global routing works on cells of 6.9 µm from the die origin. SRAMs whose top
edge lies 0.8 µm above a cell boundary routed cleanly, and 2.5 or 3.6 µm
above one overflowed. The north row stands 3.34 µm below the core top, so no
row of cells fits above it, and each channel is the least height at or above
its minimum that keeps every top edge on the rule. The channel between rows
1 and 2 (C12) carries the four banks' read data to L1, the decision loop's
selected word to L2, the read addresses and both LLR buffers' port 0, so it
gets the largest minimum, 105 µm. The channel between rows 2 and 3 (C23)
carries the write ports of banks 1 and 3 and port 0 of ``u_ffc``, ``u_chan``
and ``u_soft``, with a minimum of 95 µm. The south channel (S) takes the
rest.

=======  ===========  =========  ============
row      bottom µm    top µm     channel below
=======  ===========  =========  ============
3        1,100.60     1,498.10   C23, 99.30 µm
2        603.80       1,001.30   C12, 106.20 µm
1        100.10       497.60     S, 89.22 µm
=======  ===========  =========  ============

The density of a region is its cell area, taps included, over the area of
its rows, so halos are not free area. The strips and logic columns run the
full core height, and the channels S, C12 and C23 lie between the SRAM rows
within columns A, B and C. Every region must stay at or below 62%, the
density at which the logic columns are sized. The placer aims at 60%
(``PLACE_DENSITY``), so a region over 62% after placement holds more logic
than the placer could spread, and its routes then compete with the SRAM
buses beside it. The clock tree and repair add about two points later (L1
goes from 52.2% after global placement to 54.7% at global route in run
004).

SRAM slots
==========

Each SRAM's pins use all four edges. In R0, port 0 (data, mask, ``clk0``,
``addr0[0]``) is on the south edge and port 1's read data on the north edge.
Each column is turned so that all four banks' read ports face C12, where the
transform engine reads them, and the write ports of banks 1 and 3 face C23.

========  ====  ===========  ==============================================
instance  slot  orientation  channel that each port faces
========  ====  ===========  ==============================================
u_bank0   A1    R0           port 0 to S, port 1 to C12
u_bank1   A2    MX           port 0 to C23, port 1 to C12
u_ffc     A3    R0           port 0 to C23
u_bank2   B1    R0           port 0 to S, port 1 to C12
u_bank3   B2    MX           port 0 to C23, port 1 to C12
u_chan    B3    R0           port 0 to C23
u_llr0    C1    MX           port 0 to C12, unused port 1 to S
u_llr1    C2    R0           port 0 to C12
u_soft    C3    R0           port 0 to C23
========  ====  ===========  ==============================================

The floorplan script finds the SRAMs by their master and the wrapper that
holds them, and stops if one is missing or extra.

Keep-outs
=========

Three kinds of keep-out shape the placement:

* a 2 µm halo around every SRAM, where rows are cut, so nothing is placed
  there,
* a soft blockage 15 µm deep along each SRAM edge, which the global placer
  keeps logic out of and which repair may fill with buffers next to the
  pins,
* a soft blockage over the first 30 µm of each channel where it opens onto a
  logic column or strip. The placer would otherwise pack there the logic
  that overflows the columns, and global routing then overflows at the same
  place.
* partial blockages that lower three areas' density during global placement
  only: the ECO room (below) at 40%, the east half of C12 under column A at
  70%, where the banks' read data leave the channel among the transform
  engine's cells (41% of cells there and about 100 overflowed GCells after
  50 extra iterations of global route in run 027's first placement), and S
  under column A at 80%,
  where the sample unit packs its FIFO between the stream pins and
  ``u_bank0``'s write port and a met4 strap pair crosses it (38% of cells
  there after placement in run 025, and a column of overflowed GCells that
  50 extra iterations of global route did not clear). The global placer
  scales its 60% target by the blockage's figure, so the room ends near
  24%. In S, where the pin bands and channel mouths take about 28% of the
  area, 70 gave 28.0% and left one overflowed GCell at its east end, where
  the FIFO's writer then ran its nets to ``u_bank0`` from L1, so it is set
  between, at 80.

ECO room
========

The ECO revision adds its threshold compares, the bound and the gate on the
decision loop's soft map, whose cells stand in C23 of column C beside
``u_llr1`` and ``u_soft`` and in L2 beside it. Its new cells must land in
free sites there without moving base cells, on clock leaves with load to
spare, with routing room that the base's own nets leave free. The base
therefore keeps a room in L2 at the mouth of C23:

=====================  ==============================================
item                   value
=====================  ==============================================
box                    (1,404.60, 901.30) to (1,595.90, 1,100.60) µm,
                       from 20 µm inside L2's west edge to the pin band
                       of ``u_llr1`` and ``u_soft``, and from 100 µm below
                       C23 to the foot of row 3
area                   191.3 × 199.3 µm, 38,126 µm²
base cells             at most 40% during global placement
=====================  ==============================================

The ECO's plan is a patch of a few hundred cells (the specification's ECO
design-in section gives its budget), about 10 µm² a cell with its flops, so
4,000 µm² or so with repair. At 40% the room leaves about 22,000 µm² of
free sites, five times that, and the room's routing carries only the
base's nets of 40% of the logic. A partial blockage (``create_blockage
-max_density 40``, in ``floorplan.tcl``) holds the base's cells to that
density while the global placer spreads them; the detailed placer reads any
blockage as a hard one, so ``post_global_place.tcl`` removes it once the
cells are spread, and repair and the tree then add their buffers there as
anywhere else. The room held 25.0% of its area in cells after placement in
run 025 (9,537 µm², against 60.1% at the same place in run 022), and L2 as a
whole 42.6%. After the tree stage (``make eco-room`` reports it) it held
26.1%, with 28,171 µm² of free sites, and 28 clock leaves stood within
100 µm of it with 3 to 16 registers and 35 to 89 fF each, at the placement
estimate. A leaf reaches the typical 150 ps edge at about 140 fF (see Stage
load), so each keeps 50 fF or more for the ECO's registers. Run 025 has not
been routed yet, so the room is not yet measured on a final database.

The room takes the loop part of the ECO, the compares, the bound and the
gate, which is most of its cells. The rest lands in the units that hold the
configuration path (``apb_regs`` and ``cfg_sync`` at the north end of L2,
``u_seq``'s descriptor slots), at 40 to 55% density, where a few tens of
cells find free sites beside their units without a room of their own. Their
registers join the nearest leaves there, which have the 50 fF of each leaf
in hand.

Pins
====

The south edge carries the three streams in the front end's order, each
group centred on the logic that takes it: samples under column A, channel
under column B, and LLRs under L2, on met2 at 4.6 µm. The north edge
carries ``clk_core``, ``rst_core_n``, ``scan_en``, ``test_mode`` and chains
0 to 7 over L1, and ``pclk``, ``presetn``, the APB and chain 8 over L2, at
1.84 µm. The order and pitch of every group are in ``flow/pin_order.txt``.

Power grid
==========

The grid has met1 rails under every row, vertical met4 straps in the logic
columns, strips and channels, and horizontal met5 straps over the whole
block. The met5 straps are the block's supply pins. They reach the die edge,
cross each SRAM's vccd1 and vssd1 stripes on met4 at its side edges, and are
fed by the top's straps at their ends on the west and east edges.

We size the grid for the requirement's 3% static drop, 54 mV on each rail.
Each SRAM is taken at 6 mW (3.3 mA) and the logic at an estimated 50 mW
(28 mA), 58 mA in all. The estimate for the logic is replaced by the
workload's figure once the netlist exists, and the sign-off drop is
computed from that.

Almost all of the drop is in the met5 straps, because they are fed only at
their ends, 1 mm from the middle of the block. A strap of width ``w`` at
pitch ``p`` for its net collects the current of a band ``p`` high, spread
along its length ``L`` of 2,118 µm. Fed from both ends, its drop at the
middle is

::

    dV5 = J p L² ρ5 / (8 w)        J = 58 mA / 3.20 mm², ρ5 = 0.0285 Ω/sq

which stays under 54 mV for ``p / w`` up to about 185. We take ``w`` = 1.6 µm
(the layer's least width) and ``p`` = 54.4 µm (16 met5 tracks), ``p / w`` =
34. With the SRAMs' current at their side stripes instead of spread, a
one-dimensional model of the strap gives 10.2 mV (0.57%). That leaves the
larger part of the 3% to the top, which the integration notes state as the
drop allowed at the strap ends. Each strap end carries about 1.0 mA, well
under met5's 16 mA and a via4's 2.5 mA.

The met4 straps stand in VDD and VSS pairs, 1.6 µm wide and 1.6 µm apart, so
that even the strips hold both nets. The pairs are spread evenly from the
middle of the west strip to the middle of the east strip at no more than
the met5 pitch, which gives 39 gaps of 53.18 µm. Their drop, for the logic's
current over the 54.4 µm between met5 straps, is

::

    dV4 = J' p4 p5² ρ4 / (8 w4) = 0.01 mV        J' = 28 mA / 1.500 mm², ρ4 = 0.047 Ω/sq

and the met1 rails, 0.48 µm wide, add about the same over the 53 µm between
met4 pairs. Both are negligible, so the met4 pitch is set by routing room
rather than drop.

Scan
====

Every flop is replaced by the mux-D scan cell of its own family and drive
after floorplanning. After global placement the chains are stitched by
location: chains 0 to 7 take the ``clk_core`` flops in eight vertical
stripes of equal count from west to east, and chain 8 takes the ``pclk``
flops. Each chain runs south along the west half of its stripe and back
north along the east half, so both its ends lie near its ports on the north
edge. A synchronizer's stages are kept together in shift order, so a chain
never ends on a first stage, and flops on the falling edge shift first.

Clock tree
==========

``clk_core`` enters on the north edge over L1 and drives 4,268 sinks: about
680 ungated registers (sequencer, stream units, crossings), the registers
behind the three unit clock gates (transform engine, coefficient unit,
decision loop, some 1,000 to 1,600 each) and the two clock pins of each
SRAM. The registers of one unit are spread over most of the die (the
transform engine's from the west strip to column B), so a gated tree that
starts from one gate crosses up to 1.5 mm. With the tree builder's stock
H-tree, that gave clock nets of 0.7 to 2.1 mm on one clkbuf_16, slew up to
0.875 ns at ss, and an insertion delay of 4.52 ns, because every other
register was delayed to match the slowest gated tree (runs 012 to 022).

The tree is therefore built in three parts before the tree builder runs.

* Clock gates split by cluster (``clock_gates.tcl``). Each unit's gate is
  cloned once for every cluster of its registers, found by k-means on their
  locations with about 80 registers a cluster. A cluster of 16 or more
  registers larger than 1.25 times the mean, or any cluster of 2 or more
  wider than 250 µm either way, is halved again, because its tree would set
  the insertion delay or break the clock pin slew limit (one of 54
  registers on both sides of ``u_bank2`` took 1.55 ns below its gate in run
  025, against 0.76 to 1.09 ns for the others; one of 14 registers over
  94 × 487 µm in run 027 made the latest tap, so that 115 of 116 taps took
  387 balance stages; and in run 027 the core reset synchronizer's two
  flops by the north edge shared a tap with registers 450 µm away, whose
  leaf nets gave them 160 ps of clock slew at tt against 150). Every clone
  stands at the centre of its cluster,
  moved 5 µm clear of an SRAM where the centre falls on one, with the
  unit's enable and ``scan_en``. The clones compute the same function, so
  equivalence and the scan shift test see the same design. The three gates
  become 74 in run 025.
* A tap for each cluster of ungated registers, a clkbuf_16 at its centre,
  found the same way with at most 80 registers (19 in run 025).
* A trunk of clkinv_16 from the port to every tap and SRAM clock pin
  (``clock_trunk.tcl``). The root stands at the centre of the taps. Each
  node drives its taps on one net when they fit the load below, and
  otherwise splits them by their median into four or two groups, whichever
  one net can still reach, with an inverter at the centre of each group.
  A point that falls on an SRAM moves just outside it before its net is
  sized. A leaf node reached through an odd number of inverters gets one
  more beside it, so every tap sees the port's phase. The trunk's inverters
  are held (``set_dont_touch``) while the flow's ``repair_clock_inverters``
  runs, which would otherwise clone each of them once for every load.

The tree builder then builds only the trees below the register taps
(``-clk_nets``), with a leaf buffer for at most 20 registers within 50 µm.
Afterwards ``clock_branches.tcl`` puts a clkbuf_16 at each clock port and
balances the taps: each tap whose registers' mean arrival (an SRAM pin's
own arrival) is more than 0.15 ns before the latest tap gets clkbuf_16
stages at its input, in up to four rounds. Each stage stands halfway
between the tap and the cell that drives it and at least 20 µm from an
SRAM: stacked at the SRAMs' clock pins, among their read data pins, they
left global route with 994 overflows after 20 extra iterations in run 025. The unused ``clk1`` pins of the
five SRAMs whose port 1 is tied off are balanced as well, because the clock
check holds every SRAM clock pin to its window; that costs about 30 cells.
``pclk`` has about 100 sinks in L2 and gets its tree from the tree builder.

Run 022 left four signal nets of 560 to 720 µm into SRAM input buffers
between 0.51 and 0.62 ns of slew, once routing had added length and 8 to
13 antenna diodes each. Two ways of buffering such wires before the tree
were tried in run 025 and both are out of the flow again: every signal wire
over 400 µm (``repair_design -max_wire_length``, 626 buffers) and only the
nets into SRAM input buffers (95 buf_4 stages along their paths). Both
crowded the mouth of C12 beside column A, where the transform engine's
multipliers meet the banks' read data. After 30 extra iterations global
route kept a total overflow of 64 and 152 with them, and 43 without either
(the same tree database). Those nets are left to the routed repair, as in
run 022.

Stage load
----------

The trunk is sized from the drive of its cells at ss_100C_1v60 and the
wire's capacitance. From the library, with a 0.3 ns input edge:

============  ========  =================  ====================
cell          load pF   delay ns           output edge ns
============  ========  =================  ====================
clkbuf_16     0.10      0.42 / 0.44        0.18 / 0.13
clkbuf_16     0.20      0.53 / 0.52        0.32 / 0.22
clkinv_16     0.20      0.30 / 0.32        0.22 / 0.23
clkinv_16     0.30      0.37 / 0.39        0.31 / 0.33
============  ========  =================  ====================

A clkinv_16 stage is about 0.2 ns faster than a clkbuf_16 stage at the same
load and drives half as much again at the same edge, so the trunk is made
of inverters. We hold each trunk net to 0.30 pF, which gives an edge of
0.33 ns at the placement estimate and leaves 0.17 ns of the SDC's 0.5 ns
limit to the router's detours and the sign-off extraction. The wire is
taken at 0.215 fF/µm (met3 in the platform's figures, which the placement
estimate uses for clock nets), and the loads at their input capacitance
(clkinv_16 38.4 fF, clkbuf_16 7.5 fF, sdlclkp_4 4.0 fF, SRAM clock pin
6.9 fF). A net's wire is estimated as the box of its driver and loads times
1 + n/20 for n loads. A node that drives two inverters therefore reaches
0.30 − 0.077 = 0.22 pF of wire, about 930 µm, so each branch's first inverter
stands at most 450 µm from the node. Further inverters along a long branch
drive one load each and stand at most 1,000 µm apart (0.038 + 0.215 × 1.0 =
0.25 pF). Eight groups never fit, since eight inverter inputs alone take
0.31 pF.

The leaf buffers below the taps drive at most 20 register clock pins (about
1.8 fF each) and the wire of a 50 µm cluster, about 80 fF in all. The
library's clkbuf_16 at tt_025C_1v80 gives a rising edge of 0.11 ns at 0.09
pF and 0.16 ns at 0.14 pF, so a leaf keeps about 50 fF in hand for detours
and for the ECO's registers before it reaches the sign-off's 150 ps for
clock pins at typical. The tree builder puts buffers 300 µm apart on
longer wires within a tap's tree. The leaf nets drive registers, so the
global router routes them on met1 and met2 like signal nets
(``MIN_CLK_ROUTING_LAYER`` applies to clock nets without register pins
only); they are short enough that a detour in L1 or a channel does not reach
the limit. The trunk's nets, which drive no register, stay on met3 and met4.

Targets
-------

Targets, at ss_100C_1v60 in functional mode:

======================  =============================================
item                    target
======================  =============================================
clock net slew          no clock pin over the 0.5 ns limit at any
                        corner, clock pins within 150 ps at typical
SRAM clock pins         within ±0.50 ns of the mean arrival of the
                        registers that drive or capture the SRAM
port registers          spread at most 0.80 ns within each interface
                        (streams on ``clk_core``, APB on ``pclk``)
insertion delay         at most 4.50 ns at any register or SRAM pin
======================  =============================================

Half a nanosecond is 4% of the ``clk_core`` period, which the SRAM's
address setup and read paths absorb without a change of pipeline. The
port spread is that of the registers themselves; the port budgets count
from their mean arrival, so the spread shows up at the chip top as skew
between the block's ports.

The insertion limit comes from the interfaces. The top times the block's
ports from its clock pin plus this latency, so it must clock its own
stream registers that much later, and the two trees share nothing below the
block's clock pin. With 5% OCV on both, a path between the top and the
block loses about 10% of the uncommon latency, 0.45 ns at 4.5 ns, which is
a tenth of the 4.4 ns sample and channel budget. The limit keeps that loss
to a tenth. The latency is also what the top must match at each of the
eight instances.

``scripts/check_clocks.tcl`` (``make check-clocks``) measures the last
three on the tree and on the final database, and ``make check-clocks-bad``
runs it with one SRAM's ``clk0`` moved to the net after the port buffer,
where it must fail. Sign-off's ``electrical`` and ``clocks`` checks judge
the slew.

Checks
======

``scripts/check_floorplan.py`` reads the placed or routed database and the
flow's settings and checks them against this document, the interface
specification and the sign-off limits. It prints PASS or FAIL for each item
and a verdict line, and exits non-zero on any failure or if it cannot run.

=====================  ====================================================
item                   rule
=====================  ====================================================
settings               top routing layer equal to the limit (met4), pins
                       on met2 or met3, the pin order file's south edge
                       equal to the interface specification's
outline                die width over height 1.4 ± 0.05, in the settings
                       and in the database
pins                   every south port on the south edge in that order,
                       every other port on the north edge, none above met4
SRAMs                  nine, each in its slot and orientation above, fixed,
                       inside the core, on the 5 nm grid, not overlapping,
                       top edges on the 6.9 µm rule, north row within
                       10 µm of the core edge
keep-outs              no row or cell within the 2 µm halo, a soft
                       blockage along every SRAM edge that faces a channel
SRAM pin access        every SRAM pin on a net with another terminal faces
                       15 µm of die (5 µm on an SRAM edge with four
                       connected pins or fewer), clear of the die edge and
                       of other SRAMs and their halos, with its own layer
                       free of supply wires and blockages for one track
                       pitch and one spacing beyond the edge
utilization            46% ± 15 points at the trial stage, ± 2 points from
                       RTL freeze (``--stage freeze``), fill and decap
                       left out
density                every region at or below 62%
routing                no signal wire or route guide above met4
scan                   no flop without scan, every SCE on ``scan_en``, nine
                       chains from ``scan_in[i]`` to ``scan_out[i]``
                       through buffers and an AND with ``scan_en``,
                       chains 0 to 7 on ``clk_core`` and 8 on ``pclk``,
                       every scan flop on one chain, no chain ending on a
                       synchronizer's first stage
=====================  ====================================================

The trial band is loose because the cell area is not known before the RTL
is complete. From RTL freeze the routed database is held to the freeze band
(``check-floorplan-final``). CI checks the globally placed database, which
holds less cell area than the routed one because repair, the tree and the
diodes come later (0.608 mm² placed in run 008, and about 1 point of
utilization less again before placement's repair, run 023), so it keeps the
trial band. On the routed
database (``--db-stage final``) the check leaves out the pin-edge bands and
the density, which steer placement only, and says so in its output.

The pin access rule is geometric. It asks for the depth of the pin-edge
band in front of each pin and for room to drop a via before the first
strap, but it does not count the tracks that a crowded edge needs or see
the cells and routes in front of a pin, which are left to global and
detailed routing. SRAM outputs that drive nothing are left out. The density
is an average over each region, so a hot spot inside a region shows only in
the congestion report. Signal routes may use the die margin outside the
core, so the room in front of a pin is measured to the die edge. The north
edges of ``u_ffc``, ``u_chan`` and ``u_soft`` carry only ``clk1`` and
``addr1[0]`` (port 1 of these SRAMs is unused, but its clock comes from the
wrapper and its address is tied to zero). They stand 3.34 µm below the core
top and 14.22 µm from the die edge, which passes the sparse-edge rule and
would fail the 15 µm one.

``make -f flow/flow.mk check-floorplan-bad`` runs the check on a pin order
file with two south pins swapped. ``check-floorplan-outline-bad``,
``check-floorplan-access-bad`` and ``check-floorplan-density-bad`` run it
on a die with width and height swapped, on the placed database with
``u_llr1`` moved 10 µm east and a met3 blockage beside the west pins of
``u_bank0``, and on the placed database with 0.1 mm² of buffers added to L2.
``check-floorplan-scan-bad`` feeds the gate in front of ``scan_out[3]`` from
the chain's data instead of ``scan_en``, which the chain trace must not
follow. The cases are in ``tests/cases/floorplan_bad/``, and each target passes
only if the check fails on its case.
