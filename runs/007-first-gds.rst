==================================
007: first GDS and full sign-off
==================================

This run took the design once through every stage to GDS, from the placed
database of run 004, with the flow of commit 71e26e0: the clock tree of run
005 with the SRAM branch split at the median, repair of design and timing
with the global route's parasitics, antenna diodes before detailed routing,
and detailed routing capped at six iterations on 14 threads. The full
``signoff run`` then ran on the final database in both modes.

Route
=====

Global route converged with no overflow after its extra iterations. The
repair after it resized 302 cells and added 269 buffers on 384 nets, and the
incremental reroute left no overflow. Antenna repair put in 2,905 diodes and
273 jumpers in five rounds and left 14 nets that it could not mend. Detailed
routing then went as follows (commit 71e26e0, 61 minutes)::

    [INFO DRT-0199]   Number of violations = 67476.
    [INFO DRT-0199]   Number of violations = 49331.
    [INFO DRT-0199]   Number of violations = 47091.
    [INFO DRT-0199]   Number of violations = 10638.
    [INFO DRT-0199]   Number of violations = 1485.
    [INFO DRT-0199]   Number of violations = 120.

The count was still falling steeply when the cap stopped it, so more
iterations are the first thing to try. The router's checker in sign-off
finds 116 markers, mostly met1 shorts and spacing in the transform engine
and the decision loop, which give 21 shorts in the wire trace and 14 in LVS.

Sign-off
========

The run took about 37 minutes, 33 of them in the DRC deck. Its verdict was
``SIGNOFF FAIL``: 16 checks passed, eight failed on their open items below,
and four (power, ir, corners, parasitics) failed only because the pending
list still had rows for them, which are now removed. Power is 122 mW on the
workload at the typical corner, with each SRAM at 6 mW. Hold passes
everywhere, by 58 ps at worst.

==================  =======================================================
check               result
==================  =======================================================
design, bench,      pass
coverage, mutants
gatesim, equiv,     pass (equivalence with scan_en and test_mode at 0)
structure,
crossings, size
rtl                 69 of 4,580 registers' next states differ from the RTL
                    from free start states (dead RTL bits that synthesis
                    removed, and a cause not yet traced in the decision loop)
placement, macros,  pass
grid
routing             116 router markers, 21 shorts
antenna             113 nets, all on met4 into SRAM data pins
lvs                 14 shorts, opens, ports and devices pass
slack               setup in func at ss_100C_1v60 -0.477 ns, 11 endpoints,
                    -2.348 ns in all, every one in the transform engine's
                    second complex multiplier; every other mode, corner and
                    check passes, hold included
clocks              port skew 0.566 ns against 0.5 (``u_chn_in``), clock pin
                    slew 480 ps against 150 at typical on 5 pins
                    (``u_xform/active`` and its neighbours)
power, ir           pass, drop 0.51% on VDD and 0.44% on VSS
corners,            pass
parasitics, sdc,
constrained,
exceptions
electrical          slew over 0.5 ns on 1,250 pins at ss (worst 14.28 ns,
                    the detoured net), capacitance over Liberty's limit on
                    16 pins, among them SRAM ``dout1`` pins of ``u_bank2``
drc                 46 markers (m1.2 37, m2.2 4, ct.2 2, m1.7 2, m4.2 1),
                    at the router's leftovers
lock                not compared in this working copy, which has no locked
                    files beside it; it passes in CI
==================  =======================================================

The worst setup path runs from ``u_xform/twiddle_im[0][1]`` to
``g_product[1].u_cmul/re_sum_q[21]``, through the carry-save tree whose net
``u_re_tree/_2269_`` was detoured at global route (run 006). Hold, which
missed by 0.41 ns at the SRAM data inputs in run 006, now passes at every
corner.

Own checks
==========

================================  ==================================================
check                             result on the final database or netlist
================================  ==================================================
floorplan check, routed database  pass (21 items)
clock check                       fails: ``u_bank0`` ``clk1`` 0.590 ns after its
                                  registers' mean (limit 0.50), latest register at
                                  5.26 ns (limit 4.50); SRAM pins +0.04 to +0.59 ns
                                  with the flow's extracted parasitics
scan shift, nine chains           pass, 4,412 flops, chains of 539, 538, 539, 538,
                                  538, 539, 538, 538 and 105
four-state reset simulation       fails: ``scan_out[0,2,3,4,7]`` unknown after both
                                  resets, because those chains end on data flops
                                  without a reset
soft map stage slack (F8)         2.409 ns at ss_100C_1v60 with sign-off's
                                  parasitics, against the 1.5 ns reserve
================================  ==================================================

On the same final netlist, ``make scan-shift-bad`` (one chain broken, two
chains crossed) and ``make reset-x-bad`` (one control flop's reset held
open, one input left unknown) fail as they must, and ``make
check-clocks-bad`` does on this run's tree.

The clock tree was balanced with placement parasitics. Routed, the SRAM
branch arrives later than the registers by up to 0.59 ns and the latest
register reaches 5.26 ns, so the balancing must be redone on extracted
parasitics, as a scripted stage on the routed database.

Not done in this run: the hand-off views (LEF, Liberty per corner), metal
fill (the flow's ``USE_FILL`` is off and the decks' density rules were not
asked for), and any ECO round on the routed database.
