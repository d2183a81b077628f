==========================================================
015: the ECO revision repaired on its detailed route
==========================================================

Run 015 is the ECO stage on run 012's final database with the netlist patch
of run 013 (``build/eco/patch``, unchanged), on 14 threads. Its first
session ran at commit 4d4481c (every signal net routed globally anew, with
run 014b's fixes: changed clock leaves routed again, slew repair on every
net that the patch touches, new registers on leaves). The rest of the stage
ran at commit e0753af, which adds two repair rounds on the detailed route
(``make eco-layout-finish``, restarting from the first session's
``5_eco_routed.odb``).

First session (4d4481c)
=======================

::

    [INFO FLW-0970] ECO timing, repaired: setup -0.189 ns (TNS -0.550), hold 0.081 ns, 79 slew and 0 capacitance violators
    [INFO FLW-0973] ECO cells, placed: added 632, removed 12, moved 109, in all 753 of 400
    [INFO FLW-0979] 1019 nets changed, wires of 15 clock nets among them destroyed
    [INFO FLW-0966] Route guides: 234983 um over 104729 um of pin boxes on 1019 nets, 45 detoured: ...
    [INFO FLW-0970] ECO timing, global_route: setup -0.720 ns (TNS -4.270), hold -0.000 ns, 429 slew and 3 capacitance violators

The detailed route converged in 15 iterations::

    68,634 53,018 45,946 12,714 3,119 1,188 603 280 202 162 82 10 4 4 0

(70 minutes for the session, beside a detailed route of the base on the
same machine). The placement is 014b's, as it must be: only the global
route differs.

What the routed database shows
==============================

With the routed wires extracted at maximum RC (the base's
``flow/scripts/routed_extract.tcl``), setup at the slow corner reads
-0.893 ns on 12 endpoints, and 782 pins are over the slew limit::

    [INFO FLW-0960] Routed repair, ECO round 1, before: setup -0.893 ns, hold 0.060 ns, 782 slew and 5 capacitance violators

The worst path is not the soft map stage of run 014a but the patch's bound
logic: from ``u_dfe_loop/tick[6]`` through the tick decode, the divider's
new cells (``u_dfe_loop/u_divider/eco_cell_47``, ``_45``, ``_37``,
``_33``; ``eco_cell_37``, an ``a2111o_1``, alone takes 1.03 ns) and the
patch's compare cells to ``u_dfe_loop/keep_low[4]``: 12.6 ns of logic and
wire, with five wire buffers of the first session's repair on it. The
patch's cells were mapped for fewest cells, and their placement parasitics
read the path 0.7 ns shorter than the routed wires do.

Repair on the detailed route (e0753af)
======================================

``eco/eco_repair.tcl`` runs one round in two passes, as the base's repair
stage does (run record 012): the plan pass repairs and lists the nets that
it would route again, and the apply pass frees their wires before the
incremental global route, repairs the same way and routes. It differs from
the base's repair in two ways: timing repair may size any cell on a
violating path (the base's inserts buffers only), and the placement check
leaves the ties' padding out, since the base's antenna repair put a diode
against ``u_soft/u_macro_105`` (the base's ``routed_repair.tcl`` stopped
there with DPL-0033 on the ECO's database).

::

    round 1: before -0.893 ns, 782 slew violators; repair_design 78 buffers, 105 resized; slew leftovers 122 buffers;
             repair_timing 42 sized up, 5 buffers, 16 pin swaps, repaired to +0.051 ns in its own estimate;
             345 cells changed, 609 nets routed again (96 detoured), detailed route 14 iterations to 0
    round 2: before -0.395 ns, 361 slew violators; 127 cells changed, 218 nets routed again (66 detoured),
             detailed route 10 iterations to 0
    antennas: 246 then 7 nets, 438 then 60 diodes, two rounds
    [INFO FLW-0973] ECO cells, routed: added 1405, removed 12, moved 226, in all 1643 of 400

The repair's own estimate (+0.051 ns) gives the new nets no extracted
parasitics, which is why round 2 still starts at -0.395 ns. The incremental
global route of both rounds sent many of the repair's new nets round
(round 2: 143,668 um of guides over 35,687 um of pin boxes, 66 of 218
nets), in the crowded columns between the SRAMs where the soft map stage
lies.

Sign-off
========

``signoff run signoff/ifdfe_eco.toml --record`` at e0753af, after ``make
eco-frozen`` had written the ``[frozen]`` table from the stage's cell
report::

    SIGNOFF FAIL ifdfe-eco (not signed off): 26 passed; failed: slack, clocks, electrical; open: goals; not applicable: rebuilt, levels, faults, record
    fail setup/func/ss_100C_1v60: -0.71106 ns (at least 0), u_dfe_loop/tick[0]$_DFF_PN0_/Q to u_dfe_loop/keep_low[4]$_SDFFCE_PN0P_/D; 28 of 9988 endpoints miss, by 9.083 ns in all
    fail slew/func/ss_100C_1v60: 258 pins over; worst u_xform/g_product[1].u_cmul/_4465_/A2 2.657 ns (at most 0.5), u_xform/g_product[1].u_cmul/_5172_/B1 2.431 ns (at most 0.5)
    fail slew/func/tt_025C_1v80: 75 pins over; ...
    fail slew/func/ff_n40C_1v95: 39 pins over; ...
    fail port_skew/func/ss_100C_1v60/clk_core: 2.158 ns (at most 0.5), u_smp_in/threshold[5]$_DFFE_PP_/CLK at 1.687, mean 3.845; 6 of 486 port registers over
    fail slew/func/tt_025C_1v80: 167.13 ps (at most 150), u_seq/threshold[2][5]$_DFFE_PP_/CLK; 34 of 4397 pins over
    fail eco_cells: 1304 (at most 400)

Passed: DRC, LVS, antenna, equiv, rtl, frozen (9 of 9), structure,
crossings, routing, power (122.7 mW), drop (0.52% VDD, 0.49% VSS), hold
(+0.070 ns), capacitance, bench, coverage (99.9% of lines, 98.7% of
branches) and mutants (90% and 95%). The five clock leaves that run 014a
left open are joined. Own checks: ``eco-scan-shift``, ``eco-reset-x`` and
their bad cases pass; ``eco-check-clocks`` fails (port registers spread
2.434 ns; insertion 4.575 ns at the transform engine's register, against
4.521 in the base); ``eco-soft-map-slack`` reads -0.011 ns over 80
endpoints and fails its met-setup gate (the bad case fails as it must).
``make handoff-eco`` wrote the views from this database and passed
``make handoff-check`` (175 s).

Causes, read from the reports and the database:

* Setup: the path above, 11.2 ns of logic from ``tick[0]`` through the
  tick decode, the divider's combinational fifth digit and zero test, and
  the compare that forms ``keep_low``, which the bound register takes at
  ``BOUND_TAKE``, one tick after the divider's last step. Sizing has nothing
  left to give: the repair of round 3 (below) reached -0.090 ns in its own
  estimate. The bound cannot be taken a tick later: the specification's
  section ECO design-in registers it at the end of tick 33 for the first
  soft map at 34, and a late bound changes pass 1's reliability (review case
  E4). About 3.7 ns of the path, from ``tick[0]`` (5.30 ns) to the divider's
  inputs (9.04 ns), is the decode of the tick counter (``eco_cell_191``, an
  ``or4_4`` of 1.28 ns, and the cells behind it) that selects the divider's
  load and operands. The next fix is in the ECO's RTL, with the schedule
  unchanged: decode those ticks one tick ahead into registers, so that the
  divider's last step starts from registers.
* Slew: most pins are on base nets of the transform engine that the
  first session's global route, which routes every signal net anew, sent
  other ways than the base's route, and on repair buffers whose nets the
  repair rounds' incremental global route sent far round (round 1: 96 of
  609 nets detoured, round 2: 66 of 218, round 3: 37 of 124, with guides 3
  to 5 times their pins' boxes).
* Port skew: ``eco/eco_apply.tcl`` takes, for a new register's clock, the
  nearest net whose load is a sequential cell. The clock gate
  ``u_gate_dfe/u_cell`` is one, so the sample unit's six new registers went
  on ``clknet_1_1__leaf_clk_core``, high in the tree.
* Clock pin slew: with the same rule, 24 new registers of the sequencer went
  on one leaf; the base's leaves drive 16 at most.

A delay mapping of the patch was tried at placement (ABC's ``map`` in place
of ``map,-a``; equivalence of the patched synthesized database passed):
500 cells added by the patch against 370, and setup through the same
path after the placement repair -0.350 ns against -0.189 ns. It was
stopped there and not committed: the path's depth is in its structure, not
in the mapping.

Fixes committed after the sign-off
==================================

* ``eco/eco_apply.tcl`` (faf4ce6): a clock leaf is a net that drives a
  flip-flop or macro, not a clock gate, and takes new registers only while
  it drives fewer than 16. ``make eco-apply`` on run 012's final database
  put the sample unit's registers on ``clknet_leaf_37_clk_core_regs`` and
  left no leaf with more than 16 registers. It has not run through the
  stage.

A third repair round
====================

After the sign-off, a third round ran on a copy of the stage's folder
(``make eco-layout-finish ECO_REPAIR_FIRST=3 ECO_REPAIR_ROUNDS=3`` with
``ECO_WORK=build/eco/flow_r3``, at 890c3b5), then the antenna rounds and the
final steps again; sign-off ran on it for the checks that had failed
(``--only parasitics,slack,electrical,clocks``; the others were not run)::

    [INFO FLW-0960] Routed repair, ECO round 3, before: setup -0.712 ns, hold 0.070 ns, 252 slew and 0 capacitance violators
    [INFO FLW-0961] ECO repair: 75 new or resized cells, 124 nets routed again
    [INFO FLW-0966] Route guides: 81758 um over 17428 um of pin boxes on 124 nets, 37 detoured: ...
    [INFO FLW-0973] ECO cells, routed: added 1426, removed 12, moved 229, in all 1667 of 400
    fail setup/func/ss_100C_1v60: -0.46774 ns (at least 0), u_dfe_loop/tick[0]$_DFF_PN0_/Q to u_dfe_loop/keep_low[4]$_SDFFCE_PN0P_/D; 22 of 9988 endpoints miss, by 3.634 ns in all
    fail slew/func/ss_100C_1v60: 207 pins over; worst u_xform/g_product[1].u_cmul/_5135_/B1 1.825 ns (at most 0.5)
    fail port_skew/func/ss_100C_1v60/clk_core: 2.156 ns (at most 0.5), ...
    fail slew/func/tt_025C_1v80: 167.39 ps (at most 150), u_seq/threshold[2][5]$_DFFE_PP_/CLK; 34 of 4397 pins over

The round took 0.24 ns off the setup miss and 51 pins off the slew count,
so the stage now runs three rounds (``ECO_REPAIR_ROUNDS``). Sizing alone
does not close the path (the round's own estimate stopped at -0.090 ns);
the fix in the RTL above is still needed. The clock findings are unchanged,
as they must be: the clock leaf fix acts in the first session. Layout
picture of the third round: ``015r3-layout.png``.

Layout picture: ``015-layout.png`` (run 015's final database).
