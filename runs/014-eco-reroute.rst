=====================================================
014: the ECO revision routed along the base's guides
=====================================================

Run 014 is the ECO stage on run 012's final database, in two trials: 014a
with the stage reworked after run 013, and 014b with the fixes that 014a's
sign-off called for. Both ran ``make eco-layout`` on 14 threads with the
netlist patch of run 013 (``build/eco/patch``, unchanged).

What run 013 left
=================

Run 013's detailed route ended its 30 iterations at 16 violations, all in
one area of 35 x 22 µm of the soft map stage, where 34 of the 59 cells were
the patch's, legalized side by side into the free sites (shorts between
their pins' wires). The first antenna round in the same session stopped with
DRT-0352. Its global route, which counts every remaining wire as a
blockage, had detoured 43 changed nets and read setup at -6.38 ns.

Changes (014a)
==============

* New cells keep one free site on either side in legalization.
* Every signal net's wire is destroyed and the global router routes all of
  them anew, with the base's layer adjustments; the clock nets keep their
  wires. The stage writes its database after the detailed route
  (``5_eco_routed.odb``), and a second session (``eco/eco_antennas.tcl``)
  repairs antennas, fills and writes the stage's result, as the base's
  repair stage does.

014a: result
============

::

    [INFO FLW-0970] ECO timing, repaired: setup -0.208 ns (TNS -0.682), hold 0.081 ns, 701 slew and 1 capacitance violators
    [INFO FLW-0974] 831 nets changed; wires of 94730 signal nets destroyed, 628 clock nets kept
    [INFO FLW-0970] ECO timing, global_route: setup -1.876 ns (TNS -63.824), hold 0.056 ns, 1073 slew and 15 capacitance violators
    [INFO DRT-0199]   Number of violations = 0.        (14th iteration)
    [INFO ANT-0002] Found 249 net violations.
    [INFO GRT-0015] Inserted 553 diodes.
    [INFO FLW-0976] Antenna repair rounds: 3
    [INFO FLW-0973] ECO cells, routed: added 1164, removed 12, moved 15, in all 1191 of 400

The detailed route converged in 14 iterations (46 minutes for the whole
first session), but the base's nets, routed along new guides, broke the
antenna rule on 249 nets, and three rounds put 604 diodes on them. Sign-off
of 014a (``make eco-signoff``, SIGNOFF FAIL, 23 passed) found:

::

    fail opens: 5 of 96272 signal nets open: clknet_3_2__leaf_pclk (u_apb_regs/cfg_threshold[5]$_DFFE_PN0P_/CLK ...
    fail slew/func/ss_100C_1v60: 1534 pins over; worst u_dfe_loop/u_demap/eco_cell_277/B 4.356 ns (at most 0.5)
    fail setup/func/ss_100C_1v60: -1.7949 ns (at least 0), u_dfe_loop/z_re[13]$_DFFE_PP_/Q to u_dfe_loop/u_demap/tap_select[27]$_DFF_P_/D
    fail port_skew/func/ss_100C_1v60/clk_core: 2.1533 ns (at most 0.5), u_smp_in/threshold[5]$_DFFE_PP_/CLK at 1.675, mean 3.828

and ``record`` failed because ``runs/signoff.csv`` had no row for
``ifdfe-eco``. DRC, antenna, equivalence, ``rtl``, ``frozen`` (9 of 9),
structure, crossings, power, drop and the function checks passed. Of the
own checks, scan shift and four-state reset passed with their bad cases;
``check-clocks`` failed (port registers spread over 2.44 ns; insertion
4.565 ns), and the soft map stage read -1.795 ns.

Causes, read from the database and the reports:

* Opens: the five clock leaves that gained new registers kept their wires,
  and the detailed router does not touch a net that has a wire, so the new
  registers' clock pins were never joined.
* Slew and setup: ``u_dfe_loop/u_demap/_1711_`` is a base net, driven by an
  ``inv_1``, that the patch extends to three new cells; its pins' box grew
  to 212 x 131 µm. Slew repair ran only on nets that new cells drive, so
  the base drivers of the nets that the patch reads were never sized or
  buffered. The worst setup path runs through such nets.
* Port skew: the patch's clock source for the new registers of the sample
  unit is the clock port; of the port's buffered nets the apply script took
  the one whose nearest non-buffer load was closest, which was a clock
  gate's input high in the tree, not a leaf.

Changes (014b)
==============

* Every signal wire goes before the incremental global route starts, every
  net keeps the guides that the base's routing followed, and the global
  router routes only the nets that the ECO changed (the help's ECO recipe:
  destroy the wires, keep the guides). The clock leaves that gained a
  register lose their wires too.
* Slew repair covers every net that a new cell drives or loads.
* A new register's clock pin takes the nearest net whose load is a
  register, that is a leaf of the tree (``eco/eco_apply.tcl``).
* The ECO's soft map check holds the stage to a met setup check
  (``SOFT_MAP_RESERVE_NS = 0``), since the ECO's gate takes the 1.5 ns that
  the base keeps there.

014b: result
============

::

    [INFO FLW-0972] Slew repair may change 617 nets, 95467 are held.
    [INFO FLW-0970] ECO timing, repaired: setup -0.189 ns (TNS -0.550), hold 0.081 ns, 79 slew and 0 capacitance violators
    [INFO FLW-0973] ECO cells, placed: added 632, removed 12, moved 109, in all 753 of 400
    [INFO FLW-0979] 1019 nets changed, wires of 15 clock nets among them destroyed
    [INFO FLW-0970] ECO timing, global_route: setup -0.031 ns (TNS -0.034), hold -0.191 ns, 97 slew and 4 capacitance violators

Against 014a's placement, the wider slew repair adds 72 buffers and sizes 109
base cells, the drivers of the nets that the patch reads among them; 80 of
those no longer fit in place and moved in legalization (the cell report
tells 80 moved from 29 resized in place).

The detailed route then came down slowly, at about eight minutes an
iteration::

    78,567 62,766 53,025 17,193 6,534 4,046 2,989 2,568 2,306

against 14 iterations to none in 014a. The changed nets' guides come from a
global route that sees none of the other nets' guides as usage (their wires
are gone and this session has no global route of its own), so they overlap
the kept guides where the soft map stage is full. The run was stopped at
its ninth iteration when the session ended; it wrote no database and had no
sign-off.

Decision
========

``make eco-layout`` now takes ``ECO_GLOBAL_ROUTE`` (``eco/eco.mk``):
``full`` routes every signal net globally anew, as 014a did, and is the
default, since it is the one of the two that has converged; ``incremental``
is 014b's. With ``full`` the stage keeps 014b's other fixes (changed clock
leaves routed again, slew repair on every touched net, new registers on
leaves), which together were not run. Sign-off's ``eco_cells`` figure leaves
antenna diodes out (599 in 014a, where the stage's own count with the
diodes is 1,191).

Layout picture: ``014-layout.png`` (run 014a's final database).
