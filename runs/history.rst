===================
History of the runs
===================

The base revision had the same final database from run 012 to run 022, and
has been rebuilt since on the floorplan-designed clock tree (run 025) and
the mended RTL (runs 027 to 030). Neither revision has yet passed sign-off
in any run. This page follows both
through the runs that changed them, with the figures of each run. The
reasons and the tool's own lines are in each run's record, and
``runs.csv`` holds the figures by stage.

Base revision
=============

Run 008 was the first on the frozen RTL and outline. The runs after it
closed setup and brought the slew count down with a repair on the routed
database. Runs 016, 018 and 022 rebuilt run 012's final database from clean
checkouts with the same figures, and ``cmp`` found the netlist (run 016) and
the database (run 018) identical to run 012's.

=====  ================  ====================================  ===========  ===============  =========
run    commit            change                                setup at ss  slew pins over,  insertion
                                                                            ss / tt / ff
=====  ================  ====================================  ===========  ===============  =========
008    1af1c41           frozen RTL and outline                +0.078 ns    1,404 at ss      –
009    9f201d4           repair margins, routed repair off     -0.089 ns    768 at ss        4.532 ns
010    inputs of         rebuilt from an empty build folder,   -0.089 ns    768 / 331 / 236  4.532 ns
       ec382c9           routed repair off
011    c7923e5           routed repair in two rounds           +0.305 ns    321 / 157 / 136  4.548 ns
012    e5b01d1 (repair)  rounds free the wires they reroute    +0.303 ns    132 / 5 / 0      4.521 ns
016    4d4481c           clean checkout                        +0.303 ns    132 at ss        4.521 ns
018    10f5a8b           clean checkout                        +0.303 ns    132 / 5 / 0      4.521 ns
022    adfbd71           clean checkout, release 1.0           +0.303 ns    132 / 5 / 0      4.521 ns
027    804d5d5 (flow),   clock tree designed from the          –            50 / 6 / 5       3.786 ns
       31cb327 (RTL)     floorplan, RTL mends
028    1a83e64           far registers on taps of their own,   +0.160 ns    49 / 3 / 1       4.094 ns
                         three routed repair rounds
029    840f96b (RTL),    reset mend; rounds take diodes off    -0.251 ns    106 / 21 / 12    3.912 ns
       0b99bc7 (flow)    the nets they repair
030b   8342d83           rounds route with no reserve over     +0.061 ns    125 / 4 / 3      3.894 ns
                         the routed wires; the last round
                         sizes up the late paths' cells
=====  ================  ====================================  ===========  ===============  =========

From run 012 on, the SRAM address pins are held to the SDC's limit, so the
slew counts of runs 011 and earlier include them (104 pins at each corner in
run 011). The insertion delay is the latest ``clk_core`` register in our
clock check against 4.50 ns. Each of runs 012, 016, 018 and 022 ended
``SIGNOFF OPEN`` on the listed slew miss, with the clock check failing on
insertion as listed. ``signoff/pending`` gives the three fixes that were
tried for each. Run 027's sign-off was cut off with its machine before it
gave a verdict: clock pin slew failed there at 160.17 ps on the core reset
synchronizer, and its slack was not read. Run 028 passed the clock check
and sign-off's clocks, and its sign-off ended ``SIGNOFF OPEN`` on slew and
size. Run 029, on the RTL with the reset mend, missed setup by 0.251 ns on
one endpoint of the transform's multiplier and left more pins over the slew
limit, most on nets that the repair rounds' routes detoured. Run 030b, from
run 029's detailed route, met setup and ended ``SIGNOFF OPEN`` on slew and
size; 101 of its 125 pins over the limit at ss are antenna diodes of the
last antenna session.

ECO revision
============

Every ECO run up to run 022 starts from run 012's final database or a rebuild of it, runs 028 and 029t from run 028's base, run 029e from run 029's, and run 030e from run 030b's. Setup is sign-off's at
ss_100C_1v60, and ``eco_cells`` counts the cells added, removed, moved and
resized against 400.

=====  ==================  ===================================  ===========  ===============  =========
run    commit              change                               setup at ss  slew pins over,  eco_cells
                                                                             ss / tt / ff
=====  ==================  ===================================  ===========  ===============  =========
013    9e37cdc             first layout, plan and apply pass    –            –                589
014a   in no commit        every signal net routed anew         -1.795 ns    1,534 at ss      599
015    e0753af             two repair rounds on the detailed    -0.711 ns    258 / 75 / 39    1,304
                           route
015r3  890c3b5             a third round on run 015's           -0.468 ns    207 / 60 / 25    –
                           database
017    64f486e             untouched nets keep their wires,     -0.009 ns    130 / 8 / 0      1,012
                           slow cells left out of the patch
018    10f5a8b             leaf rule of 62627a0, four rounds    -0.090 ns    141 / 13 / 4     1,014
019    7681e69             new registers beside their leaf's    -0.395 ns    140 / 28 / 9     1,094
                           nearest flip-flop
022    adfbd71             patch mapped for delay on the soft   -0.202 ns    294 / 77 / 28    1,149
                           map and bound units, best round
                           kept
028    17adcd0             run 028's base (floorplan-designed   -1.640 ns    73 / 45 / 8      1,278
                           tree) and mended patch
029t   7e2dd5a             trial on run 028's base: base        -1.167 ns    24 at ss         898
                           masters restored after each repair   (stage)      (stage)
029e   3001f87             run 029's base, reset mend in the    -1.423 ns    51 / 0 / 0       874
                           patch; finished from its kept round
030e   338f736             run 030b's base; means off the       -0.779 ns    52 / 22 / 16     831
                           SRAMs, cone mapped without or4
=====  ==================  ===================================  ===========  ===============  =========

Run 013 wrote no database, and its setup (-0.232 ns) was read at placement
parasitics. Run 015r3 was signed off for the failing checks only. The other
misses of each run were these:

* Run 014a left five clock leaves open to new registers and had 2.15 ns of
  port skew.
* Run 015 had 2.16 ns of port skew and 167 ps of clock pin slew from the new
  registers' leaves.
* Run 017, the best setup so far, failed clock pin slew at 491 ps, on an
  SRAM clock net that took the sample unit's new registers.
* Run 018 failed clock pin slew at 165.76 ps, and ``frozen`` on the table
  written from run 017.
* Run 019 passed the clock checks (clock pin slew met, port spread
  0.589 ns), and its third repair round left setup worse than it found it.
* Run 022 passed the clock checks at 128.7 ps and failed capacitance on one
  pin.
* Run 028 passed the clock checks at 116.5 ps and failed ``frozen``: the
  table generated from the patch lets no repair move or resize a base cell.
* Run 029t, a trial on run 028's base with base masters restored after
  each repair and the table written from the patch's pass on the final
  database, passed ``frozen`` (run alone); its other checks were not run,
  and its figures are the stage's at the flow's extraction.
* Run 029e was stopped in its antenna session, before its final steps, and
  was not signed off; its figures are the stage's.

Two runs stopped before sign-off. Run 020 (bdf52aa) ran round 1 with the
detour pass and read -0.067 ns and 131 slew violators at the flow's
extraction, against -0.163 ns and 237 without it in run 019. The round took
2 hours 35 minutes and left 11 router violations, so no release run has the
pass. Run 021 (c8bd981) first ran the delay-mapped patch, which adds 462
cells where mapping every unit for fewest cells gives 403. It gained 0.42 ns
of setup at placement, but round 1 still left -0.156 ns, and the run was cut
short in round 4 when the build machine was replaced.

The stage's own count of cells includes the antenna diodes and differs from
sign-off's ``eco_cells``. For run 022 the stage counted 1,112 (added 933 with
the 77 diodes, removed 14, moved 165), and for run 019 it counted 1,073
(added 904, removed 12, moved 157).

Release 1.0
===========

Run 022 is ``make signoff`` on a clean checkout of adfbd71 on a newly
installed build machine. At adfbd71 the target passed ``--record`` to both
sign-off runs, which writes the figures to ``signoff.csv`` in this folder in
place of the command's ``record`` check. So the base ended ``SIGNOFF OPEN``
with 27 checks passed, against 28 in run 018, with ``record`` not applicable
and the figures that it wrote equal, byte for byte, to those committed from
runs 012 and 018. The ``lock`` check was not applicable either, since the
clone had no locked limits beside it. A later commit (77d64ce) takes
``--record`` out of the target.

At adfbd71 the ECO's setup and slew misses stood under our own
``eco_layout`` row of ``signoff/pending`` only, so the command failed them
(``SIGNOFF FAIL``, 26 passed). 45fdb6a lists them under the command's keys
(``ifdfe-eco:slack`` and ``ifdfe-eco:electrical``). Both sign-offs ran again
at 45fdb6a on run 022's databases and ended ``SIGNOFF OPEN ifdfe`` with 28
passed and ``SIGNOFF OPEN ifdfe-eco`` with 27, the ``record`` check passing
in both. The own checks were not run again. ``make handoff`` and
``make handoff-eco`` wrote and checked the views of run 022's two layouts
(49 s and 37 s).

Run times
=========

==============================  ========  ==========================  ====================================
run                             commit    time                        beside it
==============================  ========  ==========================  ====================================
``make signoff``, run 016       4d4481c   4 h 56 min (17,736 s)       run 015's ECO stage
``make signoff``, run 018       10f5a8b   4 h 16 min (15,363 s)       run 019's ECO stage and sign-off at
                                                                      the lowest priority
``make signoff``, run 022       adfbd71   6 h 41 min (24,051 s)       a CI run for its first 40 minutes
``.ci/run`` on a clean clone    5aca1f1   24 min (1,419 s)            nothing, the machine otherwise idle
``.ci/run`` on a clean clone    516d535   22 min (1,327 s)            one detailed route of the ECO
``.ci/run`` on a clean clone    adfbd71   25 min (1,517 s)            the base flow of run 022
``.ci/run`` on a clean clone    14b87d1   13.7 min (824 s)            other work, pinned to 8 CPUs
``.ci/run`` on a clean clone    9dd3f95   14.7 min (882 s)            run 025's tree stage
``.ci/run`` on a clean clone    8acbdd6   11.2 min (673 s)            run 025's global route
``make final``, run 028         1a83e64   2 h 18 min                  the ECO's synthesis and patch proof
                                                                      for its first 25 minutes
``.ci/run`` on a clean clone    17adcd0   15.7 min (939 s)            run 028's sign-off and ECO stage,
                                                                      pinned to 4 CPUs
``make route``, run 031         e1b0b8d   1 h 32 min                  the ECO's synthesis and placement
                                                                      trials
``make final``, run 031b        e1b0b8d   1 h 20 min                  a scratch test of the late round
``make eco-layout``, run 031e   4cbc871   1 h 30 min (10 threads)     the base's sign-off and own checks,
                                                                      trial 031c
``.ci/run`` on a clean clone    c2e13d6   14.4 min (866 s)            a trial of the ECO stage, pinned to
                                                                      8 CPUs
==============================  ========  ==========================  ====================================

Of run 022's time, the base's detailed route took 1 hour 19 minutes and the
ECO stage 3 hours 21 minutes, 67 minutes of it in the three repair rounds
that the stage then set aside. The CI runs before 14b87d1 missed the aim of
20 minutes; from 14b87d1 on, CI stops its flow at global placement (run
023). The two earlier CI runs have no run record, and their times come
from the commits that recorded them (1bcba47 and 2ee17cc).

Clock tree and ECO room
=======================

Run 025 rebuilds the base with a clock tree designed from the floorplan and
an ECO room, and had reached global route when this page was written. Its
record gives the seven attempts at the tree stage and global route. Run 026
redesigned the ECO patch to 308 cells added and 7 removed; the ECO stage
has not been built with it.

Mends of the RTL
================

Run 027 lays out the base after two mends of the RTL, in both revisions:
the channel memory's release after a burst that the next start closed late,
and the crossings' sample and commit, which keep a reset's assertion off
their hold registers. Its database was lost with its machine before its
sign-off ended. Run 028 rebuilt it from an empty build folder with two
fixes of the flow, for the clock pin slew and slew misses that run 027's
sign-off had shown, in 2 hours 18 minutes.
