=======================================
002: first placements and the CI checks
=======================================

Detailed placement
==================

The first netlist (run 001, before ``SYNTH_OPT_HIER``) went through global
placement and repair, and then failed the placement check at the end of
detailed placement::

    [WARNING DPL-0011] Padding check failed (5).
     u_xform/g_product\[1\].u_cmul/u_re_tree/_11151__2671
    [ERROR DPL-0033] detailed placement checks failed.

The five cells are ``conb_1`` ties, which get one site of padding on each
side (npc.2). ``detailed_placement`` honours the padding, but the optimizer
that ORFS runs after it (``improve_placement``) moved ties next to their
neighbours. We set ``ENABLE_DPO = 0``. The optimizer had improved wire length
by 0.28% in that run, so little is lost.

Scan controls in the flow's constraints
=======================================

With the 84,005-cell netlist, placement passed and the functional mode met
setup at placement, but the flow's own constraints (functional clocks with
``scan_en`` and ``test_mode`` free) failed badly::

    ifdfe_flow.sdc   tns max -2885.83   wns max -4.38
    ifdfe_func.sdc   tns max 0.00       worst slack max 1.22

All 2,375 failing endpoints started at ``scan_en``, whose tree to 4,412 SCE
pins takes about 11 ns at the slow corner, and part of them were timed as
pclk-to-clk_core crossings because the crossing bound was written between
clocks and ``scan_en`` had a delay on both. Repair after the clock tree would
have spent its time and area there, on a signal that only changes while the
clocks are stopped.

In the flow's constraints, ``scan_en`` and ``test_mode`` are now clocked on
``clk_core`` alone. They get three cycles to the ``clk_core`` registers and
a 40 ns bound to the ``pclk`` registers, close to a shift period, which
overrides the crossing bound for these two pins. The sign-off modes still
hold both pins by case analysis and are unchanged. Measured on the same
placed database at ss_100C_1v60 with placement parasitics and ideal clocks:

=========================  ============  ============
``ifdfe_flow.sdc``         before        after
=========================  ============  ============
setup WNS                  -4.38 ns      0.00 ns
setup TNS                  -2,885.83 ns  0.00 ns
worst setup slack          -4.38 ns      +1.22 ns
worst hold slack           +0.45 ns      +0.45 ns
=========================  ============  ============

A first try with a multicycle path toward both clocks left a hold
requirement of 15.7 ns on the ``pclk`` registers (the hold edge of a
multicycle path between unrelated clocks), hence the separate bound there.
A second try wrote the crossing bounds between ``all_registers`` of each
clock. The floorplan step then could not read its own SDC back::

    [ERROR STA-0562] get_clocks -to is not a known keyword or flag.

The scan replacement recreates every flop, so the instance lists in those
exceptions were empty when the step wrote its SDC. The crossing bounds stay
between clocks.

The CI checks fail when they should
===================================

``flow/scripts/ci_check.tcl`` and ``scripts/check_floorplan.py`` were run on
deliberately broken copies in the build folder:

* The functional SDC with ``llr_ready`` misspelled gave
  ``[WARNING STA-0366] port 'llr_redy' not found.`` between the SDC markers
  and ``CI FAIL func check_setup: There are 3 input ports missing
  set_input_delay. llr_ready``.
* The placed database with one cell's VPWR disconnected and ``u_bank3``
  moved onto ``u_bank2`` gave ``CI FAIL func unconnected supply:
  u_seq/place26374/VPWR`` and ``CI FAIL func check_placement: DPL-0033``,
  and the floorplan check failed five items, among them ``u_bank2/u_macro
  overlaps u_bank3/u_macro`` and ``2505 cells`` under the halos.
* The pin order file with ``smp_valid`` and ``smp_ready`` swapped
  (``make -f flow/flow.mk check-floorplan-bad``) gave ``FAIL settings south
  order: position 26``.

Not checked here: the early sign-off run, which needs the project's sign-off
configuration to be complete, and timing with a built clock tree (run 003).
