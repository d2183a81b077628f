=======================================================
029: core reset under presetn mended, base laid out again
=======================================================

A core reset released less than about one ``pclk`` cycle after ``presetn``
asserted let the core take the configuration snapshot from before both
resets and accept a whole burst while ``presetn`` was still held. The pclk
side clears its request only at the second ``pclk`` edge after ``presetn``
asserts, and the core, out of reset by then, saw the last transfer's
request against its cleared acknowledge. From 840f96b the core captures,
until it holds a snapshot, only while its own copy of ``presetn`` (a
``sync_2ff`` held low by ``rst_core_n``) is high. A core that holds a
snapshot captures as before, so an APB reset alone and every bound stay as
they were. The ECO patch's threshold capture carries the same condition
(``eco/threshold_logic.sv``, 0ded7a0). The status direction needs no change:
the pclk side first samples the status request at the third ``pclk`` edge
after ``presetn``'s release, at least 40 ns after it, and the core clears
that request within two ``clk_core`` edges of ``rst_core_n`` asserting.

Bench
=====

The new test (5322ca7) writes CTRL 0x3 and TAG_BASE 0xB9, runs a block
under them, asserts ``rst_core_n`` at a random phase and ``presetn`` after
it, and releases ``rst_core_n`` 0 to 60 ns after ``presetn`` asserted, at
24 delays spaced by the cube of the step so that half of them fall in the
first 7.5 ns. A channel and a whole block are offered from the core's
release. No beat may be taken and no ready output may rise while
``presetn`` is asserted, both must rise within 16 ``clk_core`` cycles of the
seventh ``pclk`` edge after its release, and the block must run with the
defaults. Sign-off allows 12 bench runs, so ``test=both_resets`` ends with
it, and ``+test=core_reset_in_apb_reset`` runs it alone.

On ``cfg_sync.sv`` as it was at 86db804 both runs fail:

::

    BENCH FAIL: cycle 64248: stream beat taken while presetn is asserted after a core reset: smp_valid 1 smp_ready 1 chn_valid 1 chn_ready 1

Across seeds 1 to 3, 2 to 6 of the 24 steps fail, all at delays of 7.5 ns
or less, and a 128-beat block comes out as 256 beats under the old
configuration. On the mended RTL every bench run passes, and the ready
outputs rise 4 cycles after the seventh edge in every step. The ECO bench's
copy also writes THRESHOLD 63 first and requires the threshold-0 vectors;
it passes on the patched RTL, but it was not run against a stale threshold.
The crossing bench and its bad forms pass again (seventh ``pclk`` edge to
``cfg_valid``: 3.7 cycles worst, against 16).

Base layout
===========

``make route`` ran at 840f96b on a build folder that held run 028, and
redid every stage since the RTL had changed. ``make final`` then ran the
routed repair with the diode mend below (a750f2e and its follow-ups), and
stopped four times before it completed:

* The plan pass of round 1 stopped on ``DPL-0033``: the route's antenna
  repair had put ``ANTENNA_2699`` against a tie cell, whose padding only
  legalization needs. The placement check now leaves the ties' padding out
  (12d1705), as the ECO stage's does.
* The detailed route of round 1 stopped twice on ``DRT-1231`` at
  ``u_xform/source_region$_DFFE_PN0P_/RESET_B``, a reset pin on a net that
  the round had not changed, as it ripped up that net's wire. A trial of
  the repair scripts as at 86db804 stopped at the same pin, so the diode
  mend is not its cause. The first detailed route had reached the pin from
  scratch. ``flow.mk`` now lists such a pin and runs the round's apply pass
  again with that net's wire destroyed, and every later route of the
  database frees it the same way (6dbaada). Round 1 then routed.
* The antenna session stopped on signal 11 in ``repair_antennas``. It names
  a new diode after the number of diodes in the block, and the rounds had
  removed diodes up to ``ANTENNA_2756`` with 2,093 left, so the first new
  name was taken. The session now renumbers the diodes first (0b99bc7).

The antenna session was then run on its own on round 3's database with the
committed scripts, and the stage's stamp was set to the committed scripts'
key by hand. The rounds had run with the same code for what they do, since
the later changes only renumber diodes in the antenna session and move
where its listed net is freed.

The tree stage built 122 taps (25 for ungated registers), 100 of them
delayed by 203 clkbuf_16 stages, tap means 3.439 to 3.745 ns. Global route
cleared its overflow after 38 extra iterations, and the detailed route ran
30 iterations in 35 minutes and left two met4 spacing violations at
``u_llr1``'s SRAM pin stub, where run 028 left one; round 1's route cleared
them. Synthesis gave 83,742 cells (run 028: 83,206), 466 more in
``u_xform`` alone.

The diode mend
--------------

Each round removes the diodes of the nets over the slew limit before it
repairs, puts back unconnected those of the nets that it leaves alone,
drops the diodes of every net that it routes again, and connects the
restored ones after its incremental global route. Read at the flow's
extraction (setup at ss, hold at ff):

=================  ========  ========  ===============  =========================
round              setup     hold      slew violators   diodes removed, restored
=================  ========  ========  ===============  =========================
1, before          -1.456    +0.095    545              453 of 56 nets, 107
2, before          -0.254    +0.091    163              94 of 33 nets, 80
3, before          -0.268    +0.091    135              80 of 25 nets, 69
after antennas     -0.248    +0.091    106              152 and 21 inserted
=================  ========  ========  ===============  =========================

The incremental routes detoured 17 of 225, 14 of 85 and 10 of 57 of the
nets they routed again, most of them beside ``u_ffc`` and ``u_bank1`` and
on ``bank_dout1``, against 6, 3 and 4 in run 028. The setup miss is one
endpoint, ``u_xform/g_product[1].u_cmul/re_sum_q[23]``, behind a 0.43 pF
net of ``u_re_tree/place16424`` before round 1 and a 0.09 pF one of
``place16735`` before round 3. The rounds add buffers only, and none of
them mended it.

Sign-off
========

The base's final database:

.. image:: 029-layout.png


``signoff run signoff/ifdfe.toml --record`` on the final database took 20
minutes and wrote the run's figures to ``runs/signoff.csv``. It ended:

::

    FAIL  crossings    7 of 8 items passed, 141 s
            fail synchroniser/u_rst_apb.second_stage: presetn: matches no crossing that an earlier entry has not taken
    FAIL  slack        44 of 45 items passed, 228 s
            fail setup/func/ss_100C_1v60: -0.25133 ns (at least 0), u_xform/twiddle_re[0][8]$_DFF_P_/Q to u_xform/g_product[1].u_cmul/re_sum_q[23]$_DFF_P_/D; 1 of 10001 endpoints miss, by 0.2513 ns in all
    OPEN  electrical   13 of 19 items passed, 228 s
            fail slew/func/ss_100C_1v60: 106 pins over; worst u_xform/g_product[1].u_cmul/place24792/A 1.801 ns (at most 0.5)
    SIGNOFF FAIL ifdfe (not signed off): 25 passed; failed: crossings, slack; open: size, electrical; not applicable: frozen, rebuilt, levels, faults, record

The new crossing entry named ``presetn`` beside ``u_rst_apb.second_stage``
for scan shift, a mode that the check does not search, so the name matched
nothing; it now names the synchronizer's flop only, and ``--only
crossings`` passed with it. The setup miss went into ``signoff/pending``.
A second run on the same database, with the crossing entry mended and the
pending file as committed with this record, took 18 minutes:

::

    PASS  crossings    8 of 8 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF OPEN ifdfe (not signed off): 27 passed; open: size, slack, electrical; not applicable: frozen, rebuilt, levels, faults


=========================================  ==================================
figure (sign-off of run 029)               value
=========================================  ==================================
setup at ss_100C_1v60, func                -0.251 ns, 1 endpoint
hold, worst of both modes (ff_n40C_1v95)   +0.091 ns
clock pin slew at tt_025C_1v80             106.2 ps
router violations, DRC, LVS, antennas      0, clean, clean, met
power on the workload, typical             127.6 mW (81.7 mW in the SRAMs)
static IR drop                             0.53%
placed cells, cell area                    97,848, 646,556 µm²
wire length                                3,003,098 µm
synthesis, as the size check counts        83,742, 80,577
=========================================  ==================================

Slew is over 0.5 ns on 106 pins at ss_100C_1v60, 21 at tt_025C_1v80 and 12
at ff_n40C_1v95, worst 1.801 ns at ``u_xform/g_product[1].u_cmul/place24792/A``.
The list is led by the nets of three placement buffers and a wire buffer in
``g_product[1].u_cmul`` (1.46 to 1.80 ns), repair buffers beside
``u_bank1`` and ``u_ffc`` on detoured nets, and the ``scan_en`` net of
``u_gate_coef``'s gate clones, which the antenna session gave six diodes
(0.63 to 0.68 ns). No net carries a batch of repair-moved diodes as in run
028, but the count is higher than run 028's 49, 3 and 1, and higher at tt
and ff than release 1.0's 132, 5 and 0.

The project's own checks on the final database all passed:
``check-floorplan-final`` (47.5%), ``scan-shift`` (9 chains, 4,396 flops)
and its bad case, ``reset-x`` and its bad case, ``check-clocks`` (latest
register 3.912 ns at ``u_xform/twiddle_re[0][13]``, port registers' spread
0.312 ns, SRAM clock pins -0.214 to +0.291 ns from their registers) and its
bad case, and ``soft-map-slack`` (1.919 ns over 80 endpoints, against a
reserve of 1.5 ns) and its bad case.

``.ci/run`` on a clean clone of 6dbaada with an empty home folder, pinned
to four CPUs beside the repair stage, passed in 651 s.

The ECO revision
================

``make eco-prove`` on run 029's synthesized base passes (320 cells added
with 66 registers, 7 removed, equivalent to the resynthesized patched RTL
in the first round), and ``make eco-frozen`` wrote the ``[frozen]`` table
for its final database (10 removed cells, 66 registers, an empty plan).
``make eco-layout`` then ran on run 029's final database at d604306 with 11
threads, beside the base's sign-off. At the flow's extraction:

=================================  ===========  ================  ===========
point                              setup        slew / cap pins   ECO cells
=================================  ===========  ================  ===========
placed, before repair              -7.209 ns    1,333 / 41        –
after repair, placement estimate   -0.401 ns    149 / 0           607
global route estimate              -3.580 ns    377 / 4           607
before repair round 1              -6.184 ns    539 / 8           607
before round 2                     -3.166 ns    153 / 2           825
before round 3                     -1.520 ns    84 / 0            855
before round 4 (round 3 kept)      -1.448 ns    50 / 0            874
after round 4                      -1.530 ns    34 / 0            882
=================================  ===========  ================  ===========

No base cell moved or was resized; hold read +0.029 ns from round 2 on.
``eco/pick_round.py`` kept round 3. The first session's global route
detoured 55 of the 824 changed nets, and the rounds 31 of 387, 22 of 93 and 7
of 61. The stage was stopped in its antenna session (160 diodes in its
first round, whose route had not converged after 15 minutes), before its
final steps, so neither sign-off nor the project's ECO checks ran on this
layout. ``make eco-layout-finish ECO_REPAIR_FIRST=5`` goes on from the kept
round. The run wrote no final database, so it has no layout picture.

The stage's own changes were tried on run 028's base instead, with run
028's patch, in a copy of its build folder:

* The ``[frozen]`` table takes the removed cells from the patch's pass on
  the final database (7e2dd5a). On run 028's base the patch names 7 cells,
  which keep loads there, and the pass removes 5 placement buffers.
* After each resizer step, base cells get their masters back, and the new
  cells are sized again with the base held (7e2dd5a).
* The patch's logic is placed globally among the held base cells before
  legalization (12d1705). Legalization alone had spread the compare cone
  over places up to 130 µm apart, and its worst path crossed the same 300
  µm three times.

The trial ran the whole stage (``make eco-layout``, 4 threads, beside the
base's run) with the first two changes and without the third, which came
later. At the flow's extraction:

=================================  ===========  ================  ===========
point                              setup        slew / cap pins   ECO cells
=================================  ===========  ================  ===========
placed and repaired, estimate      -0.256 ns    109 / 0           604
global route estimate              -2.688 ns    334 / 4           604
before repair round 1              -4.665 ns    464 / 11          604
before round 2                     -3.426 ns    119 / 2           827
before round 3                     -2.683 ns    52 / 0            865
before round 4                     -1.511 ns    40 / 0            883
after round 4 (kept)               -1.167 ns    24 / 0            898
=================================  ===========  ================  ===========

Run 028's stage on the same base read -1.635 ns and 74 slew violators before
its round 4, and kept round 3. No base cell moved, and the stage counted
996 cells with the antenna session's diodes. Sign-off's ``frozen`` check,
run alone on the trial (``--only frozen,goals``) with the table that the
new ``make eco-frozen`` wrote for run 028's base, passed:

::

    PASS  frozen       9 of 9 items passed, 86 s
    FAIL  goals        0 of 5 items passed, 0 s
            fail eco_cells: 898 (at most 400)

The other checks were not run on the trial. Its final database:

.. image:: 029t-eco-layout.png

The global placement of the patch's logic was tried on run 028's base up
to the first session's global route: 50 of 789 changed nets detoured and
setup read -1.715 ns at its estimate, against 56 of 825 and -2.688 ns
without it. On run 029's base the same step left the placement estimate at
-133.5 ns (a ``nor2_1`` of the compare cone at 11.75 ns, 2,419 slew
violators), so it was taken out again (see below) before the stage ran on
that base.

What was not done
=================

The ECO revision on the mended RTL was not signed off, and its own checks
did not run. The base's setup miss and its slew count were not mended: a
last round, as an ECO on the routed database, that may size cells on the
remaining violating paths, and a route of detoured nets with their
neighbours' wires freed, are the next fixes. ``make handoff`` was not run
on run 029, so the hand-off views in the build folder are not of it. The
ECO bench's version of the new test was not shown to fail on a stale
threshold. Two mutants in the crossing logic that the top bench lets
survive (``u_status_live`` stuck at 1, ``u_config_stage.d[0]`` inverted)
stay as in run 027; the crossing bench kills both.
