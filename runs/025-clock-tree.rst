===============================================================
025: a clock tree designed from the floorplan, and the ECO room
===============================================================

Run 025 rebuilds the base from synthesis with an ECO room held to 40%
during global placement and a clock tree built by our own scripts down to a
tap at each register cluster, with the tree builder only below the taps. A
step that buffered long signal wires before the tree was tried and taken
out again (attempt 5 below), and the sample FIFO's stretch of S is now held
during global placement too (attempts 6 and 7). The floorplan document's
Clock tree, Keep-outs and ECO room sections describe the design and derive
its figures. The run passed global route; it was stopped in the detailed
route. Its last placement and tree stage ran at f4de54c, its global route
and detailed route at ca17e7c. Commit 811e40e merges the two copies of the
move off the SRAMs into one procedure without changing a location (checked
on this run's tree database); it changes the inputs of the tree and global
route stages, so the next build redoes both.

Diagnosis
=========

Run 022's slew misses sat on seven clock nets, each a clkbuf_16 of the tree
builder driving 0.7 to 2.1 mm of H-tree wire, and its insertion delay
(4.521 ns) came from the transform engine's gated tree. Walking the tree of
run 022's tree stage showed why: each unit's one clock gate drove registers
spread over most of the die (transform engine x 10 to 1,487 µm, y 19 to
1,079 µm; coefficient unit y 68 to 1,444 µm), its tree took 2.1 to 3.1 ns
below the gate, and the tree builder delayed the 714 ungated registers
through 8 to 10 levels to match. Splitting the gates alone does not mend it.
With the stock tree builder on the split gates, the gates became "macro"
sinks clustered four at a time over up to 960 µm, and the trunk to them
took 2.4 to 3.2 ns:

::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 31 sinks.
    [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 959.6 um.

Each clkbuf_16 stage costs 0.45 to 0.55 ns at ss_100C_1v60 at the loads
that a trunk needs, so a buffered trunk of six or seven levels alone took
3.0 to 3.5 ns. A clkinv_16 stage costs about 0.3 ns at the same load, which
is what brought the insertion down.

Trials on the placement
=======================

Each trial ran the tree stage's hooks and the tree builder on this run's
placed database (or run 022's, for the first five) and was read with the
project's clock check and a list of every clock net's worst pin slew, both
at the placement estimate and ss_100C_1v60. They are estimates; the tree
stage's figures in the flow are below.

=====  ====================================================  ==============  ===========  =================
trial  tree                                                  insertion ns    port spread  clock nets over
                                                                                          0.35 ns (worst)
=====  ====================================================  ==============  ===========  =================
t1     split gates, stock tree builder                       4.51            0.71         19 (0.80)
t4     split gates, leaves 20 / 100 µm, buffers 250 µm,      4.27            0.79         20 (0.72)
       balanced levels
t6     t4 with buffers at branch points every 250 µm         5.18            0.74         not read
t2, 3  macro clusters of one                                 stopped         –            signal 11
t8     own trunk of clkbuf_16, taps balanced                 4.91            not read     not read
t11    own trunk of clkinv_16, phase inverter at each tap    3.95            not read     16 (0.53)
t13    SRAM pins on the trunk                                3.73            0.17         SRAM pin 0.55 ns early
t16    clusters of 80, leaves 30 / 80 µm                     3.75            0.20         0 (0.33)
t18    review fixes, in the flow's hook order                3.96            0.27         0 (0.32)
=====  ====================================================  ==============  ===========  =================

The review of the tree (rows C1 to C9 of the review table) found that the
trials had not run in the flow's order: the flow sources its hooks inside a
procedure and runs ``repair_clock_inverters`` after them, which would have
cloned the trunk's inverters once per load. Trial t18 and the flow have both
fixed.

Tree stage in the flow
======================

Each attempt below ran the flow from the tree stage on the same placement,
unless it says otherwise.

1. The tree stage stopped at the trunk (review C1): the flow sources its
   hooks inside a procedure.
2. The long-wire step picked ``probe_p_8``, because the tree stage sets the
   platform's unusable cells only after its hook, and global route stopped:

   ::

       [ERROR GRT-0029] Pin max_length28912/X does not have geometries below the max routing layer (met4).

   The flow then went on to the detailed route, since the stage's check
   looked for congestion only. It now fails on any error line in the
   global route's log, and was seen to fail on this one.
3. One gate clone stood over ``u_bank2`` and its tree took 1.55 ns against
   0.76 to 1.09 ns for the others, so the balance put 304 clkbuf_16 stages
   behind the other taps (tap means 3.834 to 4.072 ns). Clones now move off
   the SRAMs, and clusters wider than 250 µm are halved again.
4. Global route kept 599 overflows after 20 extra iterations, mostly above
   the north edge of ``u_bank2`` and at the mouth of C12 beside column A.
   One GCell held a single tap net at a usage of 200. The balance stages
   had stood at the SRAMs' clock pins (138 of 304 within 20 µm of an SRAM),
   and the tree builder had given the first nets of each of its 94 trees a
   non-default rule. Global route of the same database with those rules
   removed fell to a total overflow of 64 after 30 iterations. The stages
   now stand halfway to their driver and 20 µm clear of the SRAMs, and the
   trees take the default rule.
5. With the long-wire step cut down to the nets into SRAM input buffers
   (95 buf_4 stages), global route kept 152. Without any long-wire buffers
   the same database reached 43 after 30 iterations and 42 after 50, most
   of it one column of GCells in S under ``u_bank0`` where a met4 strap
   pair crosses the sample FIFO, which now held 38% of its area in cells
   after placement (36% in run 022). The long-wire step is out of the flow
   again, and a partial blockage holds S under column A to 32% during
   global placement, which needs a new placement.
6. With the sample FIFO held by a partial blockage of 32, the global
   placer left only 9.6% of S under column A in cells, since it scales its
   60% target by the figure and the pin bands and mouths take about 28% of
   that stretch. At 70 it held 28.0%. The tree stage then passed the
   project's clock check, and global route fell from 497 overflows after
   5 iterations to 80, 25, 4 and 1, and kept that one GCell through 50
   iterations, at the east end of the stretch, where the FIFO's writer now
   ran its nets to ``u_bank0`` from L1. A met3 reserve of 0.07 in place of
   0.1 left two. One clone stood 411 µm from the root of its tree, and its
   sdlclkp_4 drove that wire with a 0.45 ns edge, the only clock net over
   0.28 ns; clones now move beside their tree's root once it is built.

7. With the sample FIFO held at 80, S under column A held 33.9% after
   placement. The tree stage (below) passed the clock check, and global
   route cleared its overflow after 16 extra iterations (319, 58 and 4
   after 5, 10 and 15). The repair after global route then failed: the
   legalizer left three of repair_design's wire buffers unplaced
   (DPL-0036), inside repair_timing. The failed step writes no database, so
   where they stood was not read; the resizer puts such buffers along a
   net's route, which can cross an SRAM, so cells whose origin lies on an
   SRAM now move off it after each repair there. That moved one cell and
   the same three failed again, so cells are also pulled into the core: 13
   stood in the die margin after repair_design. With both, the global route
   stage completed (commit after 8acbdd6):

   ::

       [INFO FLW-0954] 13 cells moved into the core or off the SRAMs
       [INFO FLW-0951] Slew repair: 18 drivers resized, 7 buffers added, 2 nets still over
       Total          1120033        418841           37.40%             0 /  0 /  0

   Setup +0.96 ns and hold +0.36 ns at the global route's estimate, the
   soft map stage over 1.5 ns (not among the endpoints under 1.5 ns), and
   4 antenna violations left after five rounds of repair, which the
   detailed route's own repair takes. The detailed route started and was
   stopped in its fourth iteration, unfinished. Its
   first three iterations tracked run 022's:

   ::

       run 025  [INFO DRT-0199]   Number of violations = 69605.   (0th)
       run 025  [INFO DRT-0199]   Number of violations = 50889.   (1st)
       run 025  [INFO DRT-0199]   Number of violations = 48457.   (2nd)
       run 022  [INFO DRT-0199]   Number of violations = 70889.   (0th)
       run 022  [INFO DRT-0199]   Number of violations = 53032.   (1st)
       run 022  [INFO DRT-0199]   Number of violations = 49057.   (2nd)

The tree stages of attempts 6 and 7 against run 022's tree stage, all at
the placement estimate and ss_100C_1v60:

=====================================  ==============  ==============  ==============
item                                   run 022         run 025 (6)     run 025 (7)
=====================================  ==============  ==============  ==============
insertion delay, latest register       4.422 ns        4.005 ns        3.843 ns
port registers' spread (streams)       0.707 ns        0.220 ns        0.302 ns
SRAM clock pins against registers      -0.14 to +0.12  -0.07 to +0.13  -0.21 to +0.20
clock nets with a pin over 0.35 ns     19              1 (0.45 ns)     0 (0.30 ns)
clock gates, clkbuf_16, clkinv_16      3, 616, 0       80, 920, 60     78, 789, 67
setup, hold (worst slack)              +0.71, +0.40    +0.68, +0.40    +1.04, +0.36
=====================================  ==============  ==============  ==============

The balance adds many clkbuf_16 (342 stages in attempt 6, 201 in 7): the trunk
reaches the taps between 2.1 and 2.8 ns and their trees take 0.76 to 1.1
ns, so most taps wait for the latest. Power was not read.

Not done
========

Run 025 has not been routed in detail, so there is no extracted or
sign-off figure for the new tree: slew at sign-off, insertion on the final
database, equivalence and the scan shift test with the 78 gate clones, and
the ECO room's free sites on the final database are all still to come. The
picture ``025-layout.png`` is the tree stage of attempt 7; the room at the
mouth of C23 and the sample FIFO's stretch in S under column A show as
sparser areas. Power was not read.
