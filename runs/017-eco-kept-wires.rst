===============================================================
017: the ECO revision routed around the base's kept wires
===============================================================

Run 017 is the ECO stage on run 012's final database with three changes
after run 015, all in ``eco/`` (commits 91554aa, 64f486e): the divider's
zero-remainder test taken from its registers, the patch mapped without cells
that start over the slew limit, and a first session that keeps the wires of
every net that the ECO leaves alone. It ran ``make eco-layout
ECO_GLOBAL_ROUTE=kept`` on 14 threads (now the default), then sign-off with
``--record`` and the ECO's own checks, at 64f486e.

The bound's path
================

Run 015's setup miss ran from ``u_dfe_loop/tick`` through the divider to
``keep_low``. The patch took the fifth digit's remainder from the remainder
registers' D pins, which carry the divider's load multiplexer, and that
multiplexer's select decodes the tick counter (``eco_cell_191``, an
``or4_4`` of 1.39 ns, at the head of the path). The test now compares the
trial with the multiple of the divisor that the digit takes, straight from
the divider's registers, so the path starts at a register and the schedule
is unchanged. A first form that assumed the triple register to hold three
divisors failed the equivalence check (the register is free in the proof);
the form that follows the digit's choice passed.

::

    before: [INFO FLW-0970] ECO timing, repaired: setup -0.189 ns (run 015, placement)
    after:  [INFO FLW-0970] ECO timing, repaired: setup 0.048 ns (TNS 0.000), hold 0.068 ns, 79 slew and 0 capacitance violators

Kept wires
==========

Run 015 routed every signal net globally anew, and most of its slew misses
lay on base nets of the transform engine that the new route sent other ways.
``ECO_GLOBAL_ROUTE=kept`` leaves those nets' wires in place. The first
session runs twice, as a repair round does: the plan pass patches, repairs,
legalizes and lists the 1,026 changed nets, and the apply pass frees the
410 of them that exist in the base before the incremental global route
starts. Two trials came first, on build/eco/flow3:

* With the base's capacity reserve (0.2 on every layer) over the kept wires,
  133 of 1,060 changed nets were detoured and setup read -6.82 ns at the
  global route. The run was stopped there. With no reserve, which the first
  session and the repair rounds now set, 111 were detoured and setup read
  -2.52 ns; the detailed route converged in 14 iterations.
* Its first repair round never ended: ``repair_design`` added repeaters at
  ``u_dfe_loop/u_divider/eco_cell_54`` until the kernel stopped it at 49 GB.
  That cell, an ``a2111oi_2`` of the new test, read 0.548 ns at 7 fF behind a
  0.449 ns input, over the 0.5 ns limit before any wire. The patch's mapping
  now leaves out every cell whose output transition at the slow corner exceeds
  0.40 ns at 5 fF behind a 0.45 ns input (``eco/slow_cells.py``, 18 cells:
  the a2111oi family and the smallest sizes of nor4, o41ai, o311ai and
  others). The patch then adds 403 cells against 408.

The run itself (build/eco/flow4)::

    [INFO FLW-0973] ECO cells, placed: added 616, removed 12, moved 89, in all 717 of 400
    [INFO FLW-0966] Route guides: 304140 um over 105825 um of pin boxes on 1026 nets, 101 detoured: ...
    [INFO FLW-0970] ECO timing, global_route: setup -1.901 ns (TNS -103.990), hold -0.045 ns, 304 slew and 4 capacitance violators
    detailed route: 17 iterations to 0
    round 1: before -2.505 ns, 489 slew violators; 207 cells changed, 367 nets routed again (80 detoured)
    round 2: before -0.268 ns, 242 slew violators;  64 cells changed, 110 nets routed again (29 detoured)
    round 3: before -0.101 ns, 163 slew violators;  27 cells changed,  47 nets routed again (15 detoured)
    antennas: 44, 3, 1, 0 nets; 96 diodes in three rounds
    [INFO FLW-0973] ECO cells, routed: added 896, removed 12, moved 124, in all 1032 of 400

The stage took 2 hours 4 minutes (run 015: about 3 hours, 498 diodes).

Sign-off
========

::

    SIGNOFF FAIL ifdfe-eco (not signed off): 26 passed; failed: slack, clocks, electrical; open: goals; not applicable: rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.008644 ns (at least 0), u_dfe_loop/u_divider/remainder[10]$_SDFFCE_PP0P_/Q to u_dfe_loop/keep_low[3]$_SDFFCE_PN0P_/D; 2 of 9988 endpoints miss, by 0.01673 ns in all
    fail slew/func/ss_100C_1v60: 130 pins over; worst u_llr1/u_macro/clk0 0.9354 ns (at most 0.5), u_dfe_loop/u_demap/_5470_/B 0.9165 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 8 pins over; worst u_llr1/u_macro/clk0 0.6333 ns (at most 0.5), clkbuf_leaf_3_xform_clk/A 0.5915 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 490.93 ps (at most 150), u_smp_in/threshold[0]$_DFFE_PP_/CLK; 31 of 4397 pins over
    fail eco_cells: 1012 (at most 400)

Passed: DRC, LVS, antenna, equiv, rtl, frozen (9 of 9), structure,
crossings, routing, power (122.5 mW), drop (0.52%), hold (+0.009 ns at ff),
capacitance, port skew, bench, coverage (99.9% of lines, 98.7% of branches)
and mutants (90% and 95%).

=====================  =========  =========
figure                 run 015    run 017
=====================  =========  =========
setup at ss            -0.711 ns  -0.009 ns
endpoints missing      28         2
slew pins, ss/tt/ff    258/75/39  130/8/0
clock pin slew, tt     167 ps     491 ps
port skew              2.16 ns    met
eco_cells              1,304      1,012
antenna diodes         498        96
hold                   +0.070 ns  +0.009 ns
=====================  =========  =========

Own checks: ``eco-scan-shift``, ``eco-reset-x`` and their bad cases pass;
``eco-soft-map-slack`` passes (+0.146 ns over 80 endpoints, met setup; the
bad case fails as it must); ``eco-check-clocks`` fails on the port
registers' spread (0.852 ns against 0.80, latest at 4.331 ns) and on the
listed insertion miss (4.524 ns; base 4.521 ns).

Causes:

* Clock pin slew, port spread and the slew at ``u_llr1/u_macro/clk0``: the
  sample unit's six new THRESHOLD registers went on ``sram_clk_node_110_clk``,
  a net of the SRAMs' clock tree that spans 474 by 440 um. The leaf rule of
  faf4ce6 counted a macro as a leaf load. Fixed in 62627a0 (a leaf drives
  flip-flops and no SRAM), checked with ``make eco-apply`` on run 012's
  database (the registers went on ``clknet_leaf_51_clk_core_regs``), and not
  yet run through the stage.
* Setup: two endpoints of the new zero-remainder test, 9 ps short after three
  rounds (round 3 started at -0.101 ns). The stage now runs four rounds
  (``ECO_REPAIR_ROUNDS``), not yet run.
* Slew: 130 pins at ss, against the base's 132. Most are the base's own
  clock-tree pins, now joined by the SRAM clock net above and by
  ``u_dfe_loop/u_demap/_5470_``, a base net of the soft map stage that the
  patch extends.
* ``record`` was not applicable in this sign-off, as in run 015; the rows of
  ``runs/signoff.csv`` were written by ``--record``.

``make handoff-eco`` wrote the views from this database with the parasitics
of its sign-off and passed ``make handoff-check`` (53 s).

A rerun of the stage with 62627a0's leaf rule (build/eco/flow5) finished
only its first session before the session's end: the detailed route
converged in 14 iterations, and the sample unit's registers went on
``clknet_leaf_50_clk_core_regs``. At the first round's extraction (maximum
RC, slow corner) their clock pins read 0.24 to 0.26 ns, the slowest clock
pins of the design, against 0.70 ns on the SRAM clock net in run 017's first
session; the leaf's pin box grew from 107 to 302 um tall (the rule takes the
nearest leaf that drives fewer than 16 registers; which leaves nearer the
registers were full was not read). Whether that meets 150 ps at typical
was not measured. The rest of the stage and its sign-off were not run.

Layout picture: ``017-layout.png``.
