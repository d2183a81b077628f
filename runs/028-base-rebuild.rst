==========================================================
028: the base rebuilt with its own tap for far registers
==========================================================

Run 028 rebuilds the base from an empty build folder at 1a83e64, on the
mended RTL of run 027 (31cb327), after run 027's final database was lost
with its machine before its sign-off had ended. Two changes of the flow go
in, each for one of run 027's two layout misses:

* ``trim_cluster`` halves a wide register cluster down to single registers
  (e06aecc). In run 027 it left clusters of fewer than four registers whole
  however wide, so the core reset synchronizer's two flops by the north
  edge shared ``clk_core_tap_9`` with registers 450 µm away, and sign-off's
  clock pin slew at tt_025C_1v80 read 160.17 ps on them against 150.
* The routed repair runs three rounds instead of two (1a83e64,
  ``ROUTED_REPAIR_ROUNDS`` in ``flow/settings/route.mk``). Run 027's two
  rounds left 50 pins over the slew limit at ss, all on nets that round 2
  had created and its incremental route had detoured.

``make final`` ran with the stock thread counts (8, and 14 for routing) and
nothing else on the machine but the ECO's synthesis and patch proof for
its first 25 minutes. It took 2 hours 18 minutes, the detailed route 54
minutes of it.

Tree stage and global route
===========================

The trunk has 126 taps, 30 of them for ungated registers, with 42 node, 4
repeater and 9 parity inverters; 118 of the 126 taps were delayed by 243
clkbuf_16 stages (run 027: 237), tap means 3.532 to 3.773 ns. The core
reset synchronizer's two flops now have a tap of their own,
``clk_core_tap_10``, and their clock pins read 0.05 ns of slew at the tree
stage's estimate. Global route cleared its overflow after 17 extra
iterations. Setup and hold at ss and ff, at the flow's estimates:

=========================  ========  ========
point                      setup     hold
=========================  ========  ========
after the tree             +0.89     +0.38
after global route         +0.76     +0.38
=========================  ========  ========

Detailed route and routed repair
================================

The detailed route ran its 30 iterations and left one violation, a met4
spacing fault beside pin ``din0[11]`` of ``u_llr1``'s SRAM on net
``u_llr1/sram_in_stub27899``, at (1781.6, 603.7) µm, just under the
macro's south edge:

::

    violation type: Metal Spacing
        srcs: net:u_llr1/sram_in_stub27899
        bbox = (1781.6400, 603.6500) - (1781.9800, 603.8000) on Layer met4

The detailed route of routed repair round 1 ended with no violation, that
one included, and so did each later round's and the antenna session's.
The rounds, read at the flow's extraction (setup at ss, hold at ff, slew
violators at ss):

=================  ========  ========  ===============  =================
round              setup     hold      slew violators   cells added
=================  ========  ========  ===============  =================
1, before          +0.164    +0.090    403              127
2, before          +0.195    +0.089    124              24
3, before          +0.192    +0.089    65               13
=================  ========  ========  ===============  =================

Each round's incremental route detoured a few of the nets it routed again
(6 of 247, 3 of 46 and 4 of 24), among them ``u_ffc/slew_net29226`` and
``net29176`` in both rounds 2 and 3.

After round 3 and the antenna session (45 diodes in four rounds) the
flow's extraction read setup +0.167 ns, hold +0.089 ns and 49 slew
violators. The final database holds 97,723 placed cells at 47.3%
utilization, within the freeze band.

Sign-off
========

``signoff run signoff/ifdfe.toml --record`` on the final database took 24
minutes and wrote the run's figures to ``runs/signoff.csv`` (setup from
+0.303 to +0.160 ns, hold +0.085 to +0.089 ns, power 122.0 to 127.9 mW,
cell area 634,153 to 644,673 µm², synthesis 83,938 to 83,206 cells). It
ended ``SIGNOFF FAIL`` on clocks alone, because the pending row for run
027's clock pin slew had nothing left to excuse:

::

    FAIL  clocks       16 of 17 items passed, 404 s
            fail pending/*: nothing fails under the pending row ifdfe:clocks: remove the row

The clock pin slew at tt_025C_1v80 is now 106.56 ps, at
``u_coef/power[21]``, and the port registers' spread 0.147 ns at ss. The
row is gone, and a second run without ``--record``, on the same database
with the pending file as committed, gave the verdict below.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF OPEN ifdfe (not signed off): 28 passed; open: size, electrical; not applicable: frozen, rebuilt, levels, faults

=========================================  ==================================
figure (sign-off of run 028)               value
=========================================  ==================================
setup at ss_100C_1v60, func                +0.160 ns
hold, worst of both modes (ff_n40C_1v95)   +0.089 ns
clock pin slew at tt_025C_1v80             106.56 ps (u_coef/power[21])
port registers' spread, clk_core at ss     0.147 ns
router violations, DRC, LVS, antennas      0, clean, clean, met
power on the workload, typical             127.9 mW (81.7 mW in the SRAMs)
static IR drop                             0.53% VDD, 0.50% VSS
placed cells, cell area                    97,723, 644,673 µm²
wire length                                3,001,253 µm
=========================================  ==================================

Electrical stays open: 49 pins over the slew limit at ss_100C_1v60, 3 at
tt_025C_1v80 and 1 at ff_n40C_1v95 (run 027: 50, 6 and 5). The third
round did not lower the count, and sign-off's report at ss shows why:

::

    u_ffc/slew_buffer29229/A                0.500000    1.207536   -0.707536 (VIOLATED)
    wire29224/A                             0.500000    0.900857   -0.400857 (VIOLATED)
    slew_buffer29230/A                      0.500000    0.892015   -0.392015 (VIOLATED)
    u_xform/g_product[1].u_cmul/_5057_/B2    0.500000    0.785526   -0.285526 (VIOLATED)
    ...
    u_ffc/slew_buffer29238/X                0.500000    0.718320   -0.218320 (VIOLATED)
    ANTENNA_1850/DIODE                      0.500000    0.712347   -0.212347 (VIOLATED)

Of the 49 pins, 33 are on one net: ``u_ffc/slew_buffer29238/X`` drives
``u_bank1/sram_in_buffer27490/A`` and 31 antenna diodes, named in three
batches of about ten (ANTENNA_166 to 176, 1841 to 1851 and 2266 to 2276),
so from three antenna rounds; no round removes the diodes of a net that a
repair round routes again. Nine are on the net of
``u_xform/g_product[1].u_cmul/_3938_/Y``, and the other seven are pins of
buffers that the repair rounds put beside ``u_ffc`` and ``u_bank1`` on
nets that their incremental routes detoured (``u_ffc/slew_net29226`` and
``net29176`` were detoured in both rounds 2 and 3). Removing the diodes of
each rerouted net before its route, and routing the detoured nets with
their neighbours' wires freed, are the fixes still to come; neither is in
this run.

Own checks
==========

On the final database: ``check-floorplan-final`` (utilization 47.3%),
``scan-shift`` (9 chains, 4,394 flops) and ``scan-shift-bad``, ``reset-x``
and ``reset-x-bad``, ``check-clocks`` and ``check-clocks-bad``,
``soft-map-slack`` (2.113 ns over 80 endpoints, against a reserve of
1.5 ns) and ``soft-map-slack-bad`` all passed. The clock check:

::

    PASS port registers streams: 448 registers on clk_core, arrival 3.401 to 3.708 ns, mean 3.533 ns, spread 0.307 ns (limit 0.80)
    PASS insertion delay clk_core: latest arrival 4.094 ns at u_coef/coefficient_imag[12]$_DFF_P_/CLK over 4354 clock pins (limit 4.50)

The SRAM clock pins lie between -0.172 and +0.136 ns of their registers'
mean. The latest register is later than run 027's (3.786 ns), and was not
looked into further.

``.ci/run`` on a clean clone of 17adcd0 with an empty home folder, pinned
to four CPUs beside the second sign-off run and the ECO stage, passed in
939 s.

``make handoff`` wrote the base's views from run 028's final database and
its sign-off parasitics, and ``make handoff-check`` passed on them (51 s).

The ECO revision on run 028's base
==================================

The ECO's synthesis and patch were rebuilt beside the base's placement
(``make eco-synth``, ``make eco-prove``: 319 cells added with 66 registers,
7 removed, equivalent to the resynthesized patched RTL in the first round).
``make eco-layout`` on run 028's final database stopped at once:

::

    [ERROR FLW-0949] No leaf of port:clk_core drives fewer than 16 registers.

``eco_apply.tcl`` looked for the new registers' clock leaves behind
buffers only, and the floorplan-designed tree reaches its taps through the
clkinv_16 trunk and through the clones of each clock gate. From 17adcd0 it
walks clock nets through pairs of inverters and takes the clones'
outputs too; ``eco-prove`` passes with it. The stage then ran with 6
threads beside the base's sign-off. At the ECO stage's own estimates and
the flow's extraction (setup at ss):

=================================  ===========  ================  ===========
point                              setup        slew / cap pins   ECO cells
=================================  ===========  ================  ===========
placed, before repair              -6.490 ns    1,281 / 41        –
after repair, placement estimate   -0.075 ns    26 / 0            700
global route estimate              -2.809 ns    188 / 6           700
before repair round 1              -4.799 ns    304 / 14          700
before round 2                     -2.595 ns    148 / 4           979
before round 3                     -1.972 ns    81 / 0            1,050
before round 4                     -1.635 ns    74 / 0            1,098
after round 4                      -1.885 ns    76 / 1            1,138
=================================  ===========  ================  ===========

``eco/pick_round.py`` kept round 3. The global route detoured 70 of the
925 changed nets, and each round a few dozen of the nets it routed again
(45 of 552, 35 of 220). The worst path before round 2 runs through the
patch's compare cone on the soft map stage, from ``u_dfe_loop/z_re[13]``
to ``u_dfe_loop/u_demap/tap_select[14]``: 2.6 ns of it are the patch's
``or4_4`` (1.690 ns) and two slew buffers behind long wires (0.938 and
1.163 ns), four wire buffers in a row follow, and the capture clock is
0.54 ns earlier than the launch. The base's soft map stage has 2.113 ns of
slack, so the patch's cells and wires as placed and routed take about
3.7 ns (sign-off below: -1.640 ns).

After the antenna session (98 diodes in all) the stage counted 1,196 ECO
cells (902 added, 5 removed, 289 moved or resized). ``make eco-layout``
took 2 hours 4 minutes with 6 threads.

``signoff run signoff/ifdfe_eco.toml --record`` took 20 minutes and wrote
the ECO's figures to ``runs/signoff.csv``:

::

    OPEN  slack        44 of 45 items passed, 206 s
            fail setup/func/ss_100C_1v60: -1.6397 ns (at least 0), u_dfe_loop/z_re[13]$_DFFE_PP_/Q to u_dfe_loop/u_demap/tap_select[14]$_DFF_P_/D; 80 of 10184 endpoints miss, by 82.68 ns in all
    FAIL  frozen       7 of 9 items passed, 301 s
            fail placement: 185 changes: input467 (was 1446.24 1498.72 MX, is 1442.56 1493.28 MX), ...
            fail listed: 7 frozen.except names that match no change: u_dfe_loop/_2478_, u_dfe_loop/u_demap/_5271_, ...
    OPEN  goals        5 of 6 items passed, 0 s
            fail eco_cells: 1278 (at most 400)
    SIGNOFF FAIL ifdfe-eco (not signed off): 25 passed; failed: frozen; open: size, slack, electrical, goals; not applicable: rebuilt, levels, faults, record

Electrical listed 73 pins over the slew limit at ss_100C_1v60, 45 at
tt_025C_1v80 and 8 at ff_n40C_1v95 (worst 1.553 ns at
``u_dfe_loop/u_demap/_5499_/A``); capacitance, hold (+0.088 ns), clocks
(clock pin slew 116.5 ps, port spread 0.148 ns), DRC, LVS, antennas,
equivalence, rtl, crossings, bench, coverage (99.9% and 98.7%), mutants
(86.7% and 95%), power (128.5 mW) and drop (0.54%) passed. The generated
``[frozen]`` table lets the stage change only the patch's cells, and the
plan is empty, so every cell that the repair moved or resized fails it;
its seven removed cells carry the synthesized base's names and match no
change, while the stage removed five placement buffers. The frozen miss
is now listed in ``signoff/pending`` with the others, and a second run
without ``--record`` on the same layout ended:

::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ifdfe-eco (not signed off): 26 passed; open: size, frozen, slack, electrical, goals; not applicable: rebuilt, levels, faults

The project's ECO checks: ``eco-frozen-check``, ``eco-scan-shift`` (9
chains, 4,460 flops) and ``eco-scan-shift-bad``, ``eco-reset-x`` and
``eco-reset-x-bad``, ``eco-check-clocks`` (insertion 4.069 ns, port spread
0.276 ns, SRAM pins -0.188 to +0.129 ns), ``eco-frozen-bad`` and
``eco-soft-map-slack-bad`` passed; ``eco-soft-map-slack`` failed with the
setup miss (-1.640 ns over its 80 endpoints). ``make handoff-eco`` wrote
the ECO's views and ``make handoff-check`` passed on them (49 s).

What was not done
=================

The base's slew and the ECO's setup, slew, size and frozen misses are not
mended; ``signoff/pending`` lists each with its cause as read here. The
base's latest register (4.094 ns against run 027's 3.786 ns) was not looked
into.
