=================
Integration notes
=================

``ifdfe`` is hardened once and placed eight times by the chip top, one
instance per return-link channel. This page is what the top needs beyond the
interface specification.

Views
=====

Each revision is handed over as GDS, LEF abstract, Liberty timing models at
ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, the gate-level netlist, SPEF at
each corner, the SDC of each mode and the pin order. ``make handoff`` writes
them to ``build/handoff/base`` from the final database and the parasitics of
the last ``signoff run``, and ``make handoff-check`` holds them to each other
(ports, pins, corners, clock-to-output order from ss to ff). Nothing built is
committed.

============================  ===============================================
view                          notes
============================  ===============================================
``ifdfe.gds``                 the final layout with the SRAMs' GDS merged
``ifdfe.lef``                 li1 to met4 obstructed, met2 and met3 pins cut
                              out with their spacing, the met5 supply straps
                              as pins, antenna gate and diffusion areas from
                              the cells behind each pin
``ifdfe_<corner>.lib``        one model per corner, each written in an
                              OpenROAD session with only that corner loaded,
                              from an SDC without driving cells
``ifdfe_<corner>.spef``       the sign-off run's extraction
``ifdfe_func.sdc``,           the mode constraints with the common file
``ifdfe_shift.sdc``           inlined
``pin_order.txt``             pin, edge, layer and centre, from the database
============================  ===============================================

The SRAM has a typical Liberty view only, which stands in at every corner,
so the ss and ff models are estimates on paths through an SRAM. The models
carry no OCV derate. The clock tree sits inside the block, so the models show
input hold requirements of up to 2.83 ns at ss on the stream inputs (run 012's
database); the top's port registers must allow for them.

Pins
====

The streams sit on the south edge in the front end's order, west to east,
each bus LSB first: samples, then channel, then LLRs. Clocks, resets, APB and
scan are on the north edge. The order is in ``flow/pin_order.txt``, which the
flow's pin script reads, and the floorplan check holds the placed pins to the
interface specification.

The front end must drive the sample and channel streams independently of
each other (interface specification, Channel), because each may wait on the
other.

Clocks and resets
=================

============  ==========  ==================================================
pin           clock       note
============  ==========  ==================================================
clk_core      80 MHz      the streams are timed against its mean arrival
pclk          50 MHz      asynchronous to clk_core
rst_core_n    async       at least 4 clk_core cycles
presetn       async       at least 4 pclk cycles
============  ==========  ==================================================

The block's SDC times every port against the mean clock arrival at its
registers, so the top's budgets (4.4 ns for samples and channel, 5.6 ns for
LLRs, 9 ns for APB) start at the block's clock pin plus that latency.

Power
=====

The block's supply pins are its horizontal met5 straps, which run at the top's
pitch and are shared with the top's own straps. The static drop limit of 3%
is taken at the straps' ends on the block edge, where the top's straps enter,
with each SRAM at 6 mW. Fed only at those 54 points of each rail, the block's
own drop was 0.52% on VDD and 0.48% on VSS (sign-off, run 012, typical
corner, the workload's activity). The top must therefore hold its own drop at
the strap ends to 2.4% of the supply (43 mV at 1.8 V) on each rail, so that
the 3% limit holds at every cell. The SRAMs' power rests on the 6 mW figure,
not on a model, so the drop is an estimate.

Scan
====

Nine mux-D chains: chains 0 to 7 on ``clk_core`` and chain 8 on ``pclk``.
``scan_en`` selects shift, and ``test_mode`` bypasses the reset synchronizers
so that the reset pins control the flops directly. Each ``scan_out`` is the
last flop of its chain ANDed with ``scan_en``, so it reads low in functional
use, also after reset where a chain ends on a data flop without reset.

Chain lengths in run 031 (031b and 031e, as in run 030), from the flow's chain report (``scan_chains.txt``
of the final stage for the base, ``eco_scan_chains.txt`` of the ECO stage):

=============  ==========  ==============  ==============
chain          clock       base            ECO revision
=============  ==========  ==============  ==============
0              clk_core    535             539
1, 2, 4, 5, 6  clk_core    535 each        541 each
3, 7           clk_core    534 each        541 each
8              pclk        118             136
=============  ==========  ==============  ==============

ECO revision
============

The ECO revision (interface specification, section ECO revision) adds the
THRESHOLD register at offset 0x00C of the APB map and the feedback gate
behind it. Its layout is the base's final database with the change added
by ``make eco-layout``: ports, pins and their order, the outline, the power
grid on met5 and the clock tree's buffers are the base's, and sign-off holds
them to the base database (``[frozen]``). Its 66 new registers join existing
clock leaves and the existing chains, which grow as in the table above. Only
the nets that the change touches are routed again, every other net keeping
the base's wire, and the clock tree keeps its wires but on the leaves that
gained a register, so the clock latency of the ECO's views differs from the
base's by some tens of picoseconds (run 031e: port registers' spread
0.489 ns against the base's 0.491, latest clk_core register 3.889 ns
against 3.892 ns, on the final databases). The top therefore places both
revisions alike; only the timing views, the netlist, the SPEF and the GDS
differ. ``make handoff-eco`` writes the ECO's views to ``build/handoff/eco``
from the ECO stage's final database. No ECO layout has passed sign-off
(run record 031: setup misses by 0.266 ns inside the block, on the soft map
stage through the change's compare cone, and slew on nets that the repair
rounds route again), so views written from it are for trials at the top
only.
With THRESHOLD at 0 the ECO revision behaves as the base.
