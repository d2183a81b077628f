===================================================================================
031: a repair round after the antenna session; the ECO's gates placed against timing
===================================================================================

Run 030 left the base with slew over the limit at ff (3 pins) and a worst
pin of 1.307 ns, against none and 0.875 ns in release 1.0, and the ECO
revision 0.779 ns short of setup on the soft map stage, against -0.202 ns in
release 1.0. This run adds a repair round after the base's antenna session
(e1b0b8d), places the patch's gates again against timing (4cbc871), lays
the base out from an empty build folder (run 031b) and runs the ECO stage
on it (run 031e). A second change to the base's repair (d6e7864) was tried
on run 031b's result in a scratch folder (trial 031c) and is not yet laid
out in full.

Base: rebuilt from an empty build folder
========================================

The build folder of run 030 was not on this machine, so ``make route`` ran
every stage from synthesis at e1b0b8d, whose RTL and stages up to the
detailed route are run 029's (840f96b). Synthesis gave 83,742 cells, global
route cleared its overflow after 38 extra iterations, and the detailed
route ran 30 iterations and left two violations, as in run 029. The three
repair rounds on the detailed route then read the same figures as run
030b's, round by round (setup -1.456, -0.246 and -0.243 ns and 545, 140 and
124 slew violators before rounds 1 to 3, and 6, 9 and 7 nets detoured).
``make route`` took 1 hour 32 minutes with the ECO placement trials below
beside it, 57 minutes of it in the detailed route, and ``make final`` 1
hour 20 minutes.

The round after the antenna session (run 031b)
----------------------------------------------

In run 030b, 101 of the 125 pins over the slew limit at sign-off were
antenna diodes that the last antenna session had put on seven long nets,
and no round saw them. The antenna session after round 3 now writes its
database without fill (199 diodes in four rounds, as in run 030b), and
round 4 starts from it with the diodes in the repair's view, since there
they are the load over the limit (``REPAIR_LATE``). Read at the flow's
extraction (setup at ss, slew violators at ss):

=========================  ===========  ===========  ==================================
point                      setup        slew pins    round's nets, detoured
=========================  ===========  ===========  ==================================
round 4, before            +0.064 ns    125          37 routed again, 7 detoured
after the antenna session  +0.050 ns    73           54 diodes in three rounds
=========================  ===========  ===========  ==================================

Round 4 resized nine buffers, added two with ``repair_design`` and nine
halfway along the nets that it left over the limit, and routed 37 nets
again. Legalization moved one buffer 202 µm. Its route detoured seven nets,
four of them again the nets that round 3 had detoured:
``u_ffc/slew_net29398`` (45 µm between its pins, 2,263 µm of guides),
``u_bank1/slew_net29394`` (66 µm, 2,243 µm), ``slew_net29409`` (62 µm,
1,973 µm), ``net29417`` (from ``wire29420``, which legalization had put on
``u_bank1``'s east edge, to an SRAM input buffer at the top edge, 2,167 µm),
``u_bank1/net24982`` (round ``u_bank1``, 2,056 µm), ``net29418`` and
``u_bank1/slew_net29421``. They all lie in the channel between ``u_bank1``
and ``u_ffc`` (y = 1,001 to 1,101 µm) or along the east edges of the west
SRAMs, where the incremental route counts every kept wire as a blockage.

Sign-off of the base
--------------------

.. image:: 031-layout.png

``signoff run signoff/ifdfe.toml --record`` on run 031b's final database
took 17 minutes:

::

    OPEN  size         1 of 2 items passed, 17 s
            fail cells: 80577 cells (at most 58500), buffers and ties aside; 39000 planned
    OPEN  electrical   13 of 19 items passed, 512 s
            fail slew/func/ss_100C_1v60: 73 pins over; worst u_bank1/sram_in_buffer27693/A 1.424 ns (at most 0.5), slew_buffer29412/A 1.31 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 8 pins over; worst u_bank1/sram_in_buffer27693/A 0.9323 ns (at most 0.5), slew_buffer29412/A 0.8783 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 2 pins over; worst u_bank1/sram_in_buffer27693/A 0.6449 ns (at most 0.5), slew_buffer29412/A 0.6056 ns (at most 0.5)
    SIGNOFF OPEN ifdfe (not signed off): 27 passed; open: size, electrical; not applicable: frozen, rebuilt, levels, faults, record

The electrical row of ``signoff/pending`` still held run 030b's figures in
that run; it was rewritten afterwards, and the base was not signed off
again.

=========================================  ==================================
figure (sign-off of run 031b)              value
=========================================  ==================================
setup at ss_100C_1v60, func                +0.047 ns, met
hold, worst of both modes (ff_n40C_1v95)   +0.091 ns
router violations, DRC, LVS, antennas      0, clean, clean, met
power on the workload, typical             127.5 mW
cell area, placed cells                    646,292 µm², 97,812
wire length                                2,994,298 µm
clock pin slew at typical, port skew       106.15 ps, 0.304 ns
static IR drop                             0.53%
synthesis, as the size check counts        83,742, 80,577
=========================================  ==================================

By net at ss: 34 of the 73 pins are on ``u_bank1/net24982``, 33 of them
diodes that the last antenna session put on it after round 4's route took
it round ``u_bank1`` (0.55 ns); ``net29002`` has 12 and ``net29418`` 11;
the worst four pins (0.88 to 1.42 ns) are on ``net29417``,
``slew_net29409``, ``u_bank1/slew_net29394`` and ``u_ffc/slew_net29398``,
nets of round 4 that its route detoured; the clock trunk's
``clk_trunk_0_1_0_0_clk`` reads 0.616 ns. At tt and ff only detoured nets
are over. Against run 030b (125, 4 and 3, worst 1.307 ns) the counts at ss
and ff are lower, and the count at tt (8) and the worst pin are higher;
against release 1.0 (132, 5 and 0, worst 0.875 ns) only the count at ss is
within.

The project's own checks on run 031b's final database all passed:
``check-floorplan-final`` (21 of 21), ``scan-shift`` (9 chains, 4,396
flops) and its bad case, ``reset-x`` and its bad case, ``check-clocks``
and its bad case, and ``soft-map-slack`` (1.921 ns over 80 endpoints,
against a reserve of 1.5 ns) and its bad case. On the final database
``check-clocks`` read the latest ``clk_core`` register at 3.892 ns
(``u_xform/twiddle_re[0][13]``), the stream port registers' spread at
0.491 ns (0.312 ns after the tree) and the SRAM clock pins at -0.210 to
+0.300 ns from their registers. ``make handoff`` ended with ``HANDOFF CHECK
PASS``.

Trial 031c: straight guides for the detoured nets
-------------------------------------------------

A round 5 was run on run 031b's repaired database in a scratch folder, at
3 threads, with the scripts of d6e7864 (``REPAIR_LATE``, the repaired
database as its input, and ``REPAIR_STRAIGHT_GUIDES``). It routed 29 nets
again, and the five that its incremental route detoured
(``u_bank1/slew_net29421``, ``slew_net29429``, ``u_bank1/net24992``,
``u_bank1/slew_net29434``, ``u_ffc/slew_net29398``) got guides over their
pins' box, 10 µm wider, on met1 to met4. The detailed route ended with no
violation, and the antenna session after it ran its rounds. At the flow's extraction: setup +0.056 ns, hold
+0.091 ns, 30 slew violators. The flow's final steps then wrote its final
database (no GDS), and ``signoff run signoff/ifdfe.toml --only electrical``
on it gave:

::

    OPEN  electrical   17 of 19 items passed, 350 s
            fail slew/func/ss_100C_1v60: 30 pins over; worst clk_trunk_repeater_0_1_0_0_0_1/A 0.6095 ns (at most 0.5), clk_trunk_0_1_0_0_1/A 0.5373 ns (at most 0.5)
            fail slew/shift/ss_100C_1v60: 30 pins over; worst clk_trunk_repeater_0_1_0_0_0_1/A 0.6095 ns (at most 0.5), clk_trunk_0_1_0_0_1/A 0.5373 ns (at most 0.5)

.. image:: 031c-layout.png

No pin is over at tt or ff, and the worst is on the clock trunk, which the
tree stage owns. d6e7864 makes this round part of the stage
(``ROUTED_LATE_ROUNDS = 2``, ``ROUTED_STRAIGHT_ROUNDS = 5``). The stage at
that commit has not been run in the build folder, so it is not known
whether the flow's 14 threads give the same database as the trial's 3;
the trial's database had no other sign-off check run on it, and the ECO
stage has not been run on it. f80f9bd later takes the straight guides'
layers from the flow's routing layers (the same met1 to met4; on this
trial's round-5 database the old and new procs write the same guides) and
shares the antenna session's call in ``flow.mk``.

The ECO stage
=============

Placement against timing
------------------------

From 4cbc871 the patch's gates are placed twice: at the plain means of
their connections, as before, and then at means weighted by the slack at
each connection's load pin, read with placement parasitics (1 where it is
positive, up to ``ECO_TIMING_WEIGHT`` at the worst pin, with the square of
the slack's share), twice over (``ECO_TIMING_PASSES``). Registers stay
beside their clock leaves. The first session's plan pass was run on run
031's global route database (``5_1_grt.odb``) in a scratch folder, soft map
stage at placement parasitics after the session's repair:

===================================  ==================
placement                            after repair
===================================  ==================
plain means (as in run 030e)         -0.502 ns
2 passes, weight 10                  -0.122 ns
2 passes, weight 20                  +0.035 ns
2 passes, weight 40                  -0.099 ns
3 passes, weight 20                  -0.193 ns
4 passes, weight 10                  -0.073 ns
===================================  ==================

A second run at 2 passes and weight 20 gave +0.035 ns again, and those are
the settings. The weighted runs differ by up to 0.23 ns among themselves,
since each placement changes what legalization and repair do, and all of
them read 0.3 to 0.5 ns better than the plain means.

The stage on run 031b's base (run 031e)
---------------------------------------

``make eco-frozen`` wrote the same ``[frozen]`` table as for run 030b (12
removed cells, 66 registers). ``make eco-layout ECO_THREADS=10`` ran at
4cbc871 in 1 hour 30 minutes. At the flow's extraction (setup at ss):

=================================  ===========  ================  ===========
point                              setup        slew / cap pins   ECO cells
=================================  ===========  ================  ===========
placed, before repair              -7.689 ns    1,381 / 48        –
after 2 timed passes               -6.097 ns    1,302 / 47        –
after repair, placement estimate   -0.094 ns    155 / 0           574
global route estimate              -0.274 ns    220 / 1           574
before repair round 1              -1.981 ns    398 / 2           574
before round 2                     -0.534 ns    59 / 1            732
before round 3                     -0.265 ns    25 / 0            755
before round 4                     -0.938 ns    32 / 0            777
after round 4                      -4.192 ns    27 / 0            801
=================================  ===========  ================  ===========

(run 030e: -0.461, -2.151, -4.079, -1.381, -1.645, -1.297 and -1.102 ns at
the same points). The rounds' routes detoured 13 of 371, 4 of 53, 4 of 38
and 1 of 42 nets, and rounds 3 and 4 left the stage worse than they found
it, so ``eco/pick_round.py`` kept round 2. Its antenna session added 102
diodes in three rounds, and the stage counts 857 ECO cells (845 added, 12
removed).

Sign-off of the ECO revision
----------------------------

.. image:: 031e-eco-layout.png

``signoff run signoff/ifdfe_eco.toml --record`` on run 031e's final
database took 27 minutes, most of it in DRC (1,596 s), beside the ECO's
own checks and a trial:

::

    OPEN  size         1 of 2 items passed, 28 s
    OPEN  electrical   13 of 19 items passed, 533 s
            fail slew/func/ss_100C_1v60: 26 pins over; worst u_bank1/slew_buffer29856/A 1.066 ns (at most 0.5), ANTENNA_2326/DIODE 1.066 ns (at most 0.5)
            fail slew/func/tt_025C_1v80: 7 pins over; worst u_bank1/slew_buffer29856/A 0.7349 ns (at most 0.5), ANTENNA_2326/DIODE 0.7348 ns (at most 0.5)
            fail slew/func/ff_n40C_1v95: 2 pins over; worst u_bank1/slew_buffer29856/A 0.513 ns (at most 0.5), ANTENNA_2326/DIODE 0.5129 ns (at most 0.5)
    OPEN  slack        44 of 45 items passed, 534 s
            fail setup/func/ss_100C_1v60: -0.26635 ns (at least 0), u_dfe_loop/z_re[13]$_DFFE_PP_/Q to u_dfe_loop/u_demap/tap_select[12]$_DFF_P_/D; 2 of 10189 endpoints miss, by 0.4183 ns in all
    PASS  frozen       9 of 9 items passed, 366 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  rtl          7 of 7 items passed, 1180 s
    OPEN  goals        5 of 6 items passed, 0 s
            fail eco_cells: 755 (at most 400)
    SIGNOFF OPEN ifdfe-eco (not signed off): 26 passed; open: size, slack, electrical, goals; not applicable: rebuilt, levels, faults, record

The pending rows held run 030e's figures in that run; they were rewritten
afterwards, and the revision was not signed off again. Sign-off counts 755
ECO cells (743 added, 12 removed): the stage's own count of 857 takes in
the 102 antenna diodes of its antenna session, which sign-off leaves out.

The worst path runs from ``u_dfe_loop/z_re[13]`` (a sedfxtp_4, 1.576 ns
from clock to Q) through two base buffers and the base's xor ``_5392_``,
then five wire and slew buffers (1.34 ns) to the compare cone, whose six
gates take 2.16 ns (two o21bai_1 at 0.42 and 0.30 ns), then
``eco_cell_166``, two wire buffers (0.56 ns, where run 030e had five and
1.38 ns), ``eco_cell_165`` and 2.8 ns of the base's demapper. The capture
flop's clock is 0.65 ns earlier than the launch's.

=========================================  ==================================
figure (sign-off of run 031e)              value
=========================================  ==================================
setup at ss_100C_1v60, func                -0.266 ns, 2 endpoints, 0.418 ns in all
hold, worst of both modes                  +0.093 ns
clock pin slew at typical, port skew       124.9 ps, 0.295 ns
power on the workload, typical             128.0 mW
static IR drop                             0.53%
eco_cells                                  755 (743 added, 12 removed)
placed cells, cell area                    98,645, 656,933 µm²
wire length                                3,099,193 µm
coverage, mutants                          99.9% and 98.7%, 86.7% and 95%
=========================================  ==================================

The ECO's own checks on run 031e: ``eco-frozen-check`` (the committed table
is what the patch and its pass on run 031b's final database give),
``eco-frozen-bad``, ``eco-scan-shift`` (9 chains, 4,462 flops) and its bad
case, ``eco-reset-x`` and its bad case, and ``eco-check-clocks`` (latest
register 3.889 ns, stream port registers' spread 0.489 ns, SRAM clock pins
-0.202 to +0.280 ns) passed. ``eco-soft-map-slack`` failed, as the setup
miss says (-0.266 ns over 80 endpoints, against met setup), and its bad
case passed. ``make handoff-eco`` ended with ``HANDOFF CHECK PASS``.

Trial: straight guides in the ECO's round 3
-------------------------------------------

Round 3 of the stage was run again in a scratch folder from the kept round
2's database, with the round's four detoured nets given guides over their
pins' box as in d6e7864's base rounds (a few lines in a scratch copy of
``eco/eco_repair.tcl``, not committed), and the result extracted and read
as the stage does. The detailed route ended with no violation after
holding at 24 for some iterations. Before round 4 it read -0.929 ns and 15
slew violators, against -0.938 ns and 32 without the guides: the detours
cost slew, but not the setup that round 3 loses.

CI
==

``.ci/run`` on a clean clone of c2e13d6 (this record's first commit, whose
code is the final one of the run) with an empty home folder, pinned to
eight CPUs beside the ECO trial above, passed in 866 s, and on a clean
clone of f80f9bd (the last code change), pinned to twelve CPUs with the
machine otherwise idle, in 867 s.

What is open
============

* ECO setup: -0.266 ns at sign-off, against -0.202 ns in release 1.0.
  Rounds 3 and 4 of the stage left it worse (-0.938 and -4.192 ns); the
  trial above shows that round 3's loss does not come from its detours, and
  its cause has not been read yet. The cone's slowest gates could be sized
  up in a scripted step on the routed database.
* Base slew: run 031b is over at ff (2 pins) and tt (8 pins), worst
  1.424 ns. Trial 031c meets every listed slew figure, but the stage at
  d6e7864 (f80f9bd) has to be laid out, signed off, and the ECO stage run
  again on it.
