==================
ifdfe floorplan
==================

The nine SRAMs of ``ifdfe`` stand in three columns of three rows, and the
logic fills two columns between them, three channels between the rows and
two narrow strips outside the outer columns. Every figure below is derived
in the flow's floorplan scripts from the core box and the SRAM's LEF, so a
new outline moves everything with it. The outline is a trial until RTL
freeze.

Outline
=======

The specification sizes the core from 0.55 mm² of standard cells at 46%
utilization (cells and taps over the core area outside the SRAMs). Each
SRAM is 479.78 × 397.5 µm, so the nine take 1.716 mm², and the first trial
core was 0.55 / 0.46 + 1.716 = 2.912 mm², 2,020 × 1,447 µm at 1.4:1.

That core failed global route: its channels could not carry the SRAMs'
buses, and the router spilled about 400 nets over the SRAMs (run 003). It
also held 0.621 mm² of cells and taps after placement, 51.5%. The present
trial has taller channels and wider logic columns, and routes globally
without overflow (run 004). Its sizes are whole sites (0.46 µm) across and
whole rows (2.72 µm) up:

==============  ======================================  ====================
item            value                                   note
==============  ======================================  ====================
die             2,113.24 × 1,558.56 µm                  core plus about
                                                        10 µm on each side
core            (10.12, 10.88) to (2,103.12, 1,547.68)  4,550 sites × 565
                                                        rows
core size       2,093.00 × 1,536.80 µm, 3.216 mm²       1.36:1
outside SRAMs   1.500 mm²                               0.612 mm² is 40.8%
==============  ======================================  ====================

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
cells sit in the channels beside L1. L2 takes what is left, 221.7 µm. It
holds the decision loop, demapper, LLR output, sequencer, registers and
crossings, 0.18 mm², so it is 52% dense.

=====  ============  ===========
item   west edge µm  width µm
=====  ============  ===========
A      35.42         479.78
L1     515.20        389.62
B      904.82        479.78
L2     1,384.60      221.72
C      1,606.32      479.78
=====  ============  ===========

Global routing works on cells of 6.9 µm from the die origin. SRAMs whose top
edge lies 0.8 µm above a cell boundary routed cleanly, and 2.5 or 3.6 µm
above one overflowed. The north row stands 1.28 µm below the core top, so no
row of cells fits above it, and each channel is the least height at or above
its minimum that keeps every top edge on the rule. The channel between rows
1 and 2 (C12) carries the four banks' read data to L1 and to L2, with the
read addresses and both LLR buffers' port 0, so it gets the largest minimum,
125 µm. The channel between rows 2 and 3 (C23) carries the write ports of
banks 1 and 3 and port 0 of ``u_ffc``, ``u_chan`` and ``u_soft``, with a
minimum of 110 µm. The south channel (S) takes the rest.

=======  ===========  =========  ============
row      bottom µm    top µm     channel below
=======  ===========  =========  ============
3        1,148.90     1,546.40   C23, 113.10 µm
2        638.30       1,035.80   C12, 126.90 µm
1        113.90       511.40     S, 103.02 µm
=======  ===========  =========  ============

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
along its length ``L`` of 2,113 µm. Fed from both ends, its drop at the
middle is

::

    dV5 = J p L² ρ5 / (8 w)        J = 58 mA / 3.29 mm², ρ5 = 0.0285 Ω/sq

which stays under 54 mV for ``p / w`` up to about 190. We take ``w`` = 1.6 µm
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

Checks
======

``scripts/check_floorplan.py`` reads the placed database and the flow's
settings and checks them against this document, the interface
specification and the sign-off limits. It prints PASS or FAIL for each item
and a verdict line, and exits non-zero on any failure or if it cannot run.

=====================  ====================================================
item                   rule
=====================  ====================================================
settings               top routing layer equal to the limit (met4), pins
                       on met2 or met3, the pin order file's south edge
                       equal to the interface specification's
pins                   every south port on the south edge in that order,
                       every other port on the north edge, none above met4
SRAMs                  nine, each in its slot and orientation above, fixed,
                       inside the core, on the 5 nm grid, not overlapping,
                       top edges on the 6.9 µm rule, north row within
                       10 µm of the core edge
keep-outs              no row or cell within the 2 µm halo, a soft
                       blockage along every SRAM edge that faces a channel
utilization            46% ± 15 points at the trial stage, ± 2 points from
                       RTL freeze (``--stage freeze``)
routing                no signal wire or route guide above met4
scan                   no flop without scan, every SCE on ``scan_en``, nine
                       chains from ``scan_in[i]`` to ``scan_out[i]``,
                       chains 0 to 7 on ``clk_core`` and 8 on ``pclk``,
                       every scan flop on one chain, no chain ending on a
                       synchronizer's first stage
=====================  ====================================================

The trial band is loose because the cell area is not known before the RTL
is complete. It narrows to the freeze band once the outline is fixed.
``make -f flow/flow.mk check-floorplan-bad`` runs the check on a pin order
file with two south pins swapped (``tests/cases/floorplan_bad/``) and
passes only if the check fails on it.
