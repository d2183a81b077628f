=======================================
008: frozen RTL on the frozen outline
=======================================

This run rebuilt the design from synthesis with the frozen RTL on the
outline derived for freeze, and took it to GDS and through the full
``signoff run`` in both modes (commits fe550e5 to 1af1c41).

What run 007 asked for
======================

* The rtl check failed on 23 registers (``quotient_pipe[1]`` in the
  reciprocal, ``tap_b[1]`` in the decision loop) and could not match 46
  more. The synthesized netlist shows why: Yosys had turned both unpacked
  register arrays into memories and merged pairs of words, so the netlist's
  ``quotient_pipe[0][17]`` to ``[21]`` and ``tap_b[0][12]`` to ``[23]``
  are the RTL's second words, and every later word is off by one. Both
  arrays are now packed, which keeps one name per register.
* The decision loop registered all four banks' read words, so 128 read-data
  bits ran from the banks to L2 across column B's stretch of C12. The loop
  uses only the latest word and the real part of g0, so it now keeps one
  word (selected with the one-hot capture strobe) and one half-word. The
  testbench, coverage and mutants pass on the new RTL
  (``make function``, 2.5 minutes).
* 113 antenna violations on met4 into SRAM ``din0`` pins, whose gate area
  is 0.06 µm², and SRAM ``dout1`` pins driving long wires over their
  capacitance limit. Every connected SRAM signal pin now gets a buffer
  beside it after global placement (370 on inputs, 248 on outputs). Tie
  nets are left alone.
* ``scan_out[0,2,3,4,7]`` unknown after reset. The stitching now drives each
  ``scan_out`` through an AND with ``scan_en``.
* Detailed routing was capped at six iterations. It now runs to the end
  (cap 30), with two rounds of antenna repair after it.

Outline
=======

Run 007's routed design held 0.6489 mm² of cells and taps. At 46%
utilization the core needs 0.6489 / 0.46 + 1.7164 = 3.1270 mm², which at a
die of 1.4:1 is a core of 2,097.60 × 1,490.56 µm and a die of
2,117.84 × 1,512.32 µm (3,202,852 µm²). The core is 4.6 µm wider and
46.2 µm lower than before, so the channels lose 48 µm between them: S, C12
and C23 went from 103.0, 126.9 and 113.1 µm to 89.2, 106.2 and 99.3 µm.

Placement and global route
==========================

Synthesis gave 83,938 cells. After placement the core held 0.608 mm² of
cells and taps, 43.1%, with L1 at 54.2% and every other region below 44%.
Setup slack was +1.27 ns at placement and +0.77 ns after the tree (hold
+0.45 ns), with the SRAM clock pins within -0.13 to +0.14 ns of their
registers' mean.

Global route converged after 16 extra iterations (run 007 needed 30)::

    met1            348506        173233           49.71%             0 /  0 /  0
    met2            329419        142888           43.38%             0 /  0 /  0
    met3            265256         62623           23.61%             0 /  0 /  0
    met4            177591         31813           17.91%             0 /  0 /  0
    Total          1120772        410557           36.63%             0 /  0 /  0

The repair after it fixed 344 slew violations (315 cells resized, 191
buffers on 337 nets) and 36 hold endpoints. Antenna repair put in 2,360
diodes and 30 jumpers in five rounds and left 5 nets (run 007: 14). Setup
slack at global route was +0.70 ns and hold +0.45 ns. The estimated
congestion is highest where L1 meets C12, beside the transform engine.

Detailed route
==============

Detailed routing ran on 14 threads and reached no violations in its 21st
iteration, after 54.5 minutes::

    [INFO DRT-0199]   Number of violations = 69581.
    [INFO DRT-0199]   Number of violations = 51693.
    [INFO DRT-0199]   Number of violations = 48779.
    [INFO DRT-0199]   Number of violations = 11143.
    [INFO DRT-0199]   Number of violations = 1917.
    [INFO DRT-0199]   Number of violations = 425.
    ...
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Run 007 had followed the same curve (67,476, 49,331, 47,091, 10,638, 1,485,
120) until its cap, so the cap alone had left its 120 violations. The
antenna check after routing found 89 violations; 115 diodes and a reroute
(505 violations, then none) left 9 nets, 13 more diodes and a second reroute
left 2. The final database holds 0.643 mm² of cells and taps, 45.6% by the
specification's definition, inside the freeze band of 46% ± 2 points.

Sign-off
========

The full run took about 31 minutes (DRC 30 of them). Its verdict was
``SIGNOFF FAIL``. Timing, routing, DRC, LVS and the rtl check passed but
failed on the pending rows that run 007 had left for them, which are now
removed. The record check failed because ``runs/signoff.csv`` still held run
007's figures, so sign-off was run again with ``--record``. That run ended
``SIGNOFF OPEN``: 26 checks passed, and antenna, clocks and electrical are
open on their pending rows::

    SIGNOFF OPEN ifdfe (not signed off): 26 passed; open: antenna, clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

==================  =======================================================
check               run 008
==================  =======================================================
design, bench,      pass; mutants 86.7% (control 95%)
coverage, mutants
gatesim, equiv,     pass
structure,
crossings, size
rtl                 pass (run 007: 69 registers differ)
placement, macros,  pass
grid
routing, drc, lvs   pass (run 007: 116 markers, 46 DRC markers, 14 shorts)
slack               pass in both modes at every corner: setup +0.078 ns,
                    hold +0.045 ns (run 007: setup -0.477 ns)
corners,            pass
parasitics, sdc,
constrained,
exceptions, goals
power, ir           121.5 mW; drop 0.51% on VDD and 0.48% on VSS at the
                    54 strap ends of each rail
antenna             2 nets on met3 (run 007: 113 on met4 into SRAM pins)
electrical          slew over 0.5 ns on 1,404 pins at ss_100C_1v60, worst
                    2.08 ns in the transform engine's second multiplier;
                    ``scan_out`` ports meet their new gates without a port
                    buffer; capacitance passes (run 007: 16 pins)
clocks              4 clock pins over 150 ps at typical (516 ps around
                    ``u_xform/active``); port skew passes (run 007: 0.566 ns)
==================  =======================================================

The slew misses sit on nets that the detailed router detoured further than
the global route's estimate, which the repair after global route used. They
need repair with extracted parasitics on the routed database. A draft of
that stage (extraction, repair with only new and resized cells moving, the
changed nets' wires destroyed, incremental global and detailed route) ran on
run 007's database: the repair took setup from -0.325 to +0.029 ns and slew
violators from 955 to 322 with estimated parasitics on the changed nets, but
the detailed router in a new session stopped on stored wires that end on an
extended point at off-grid SRAM pins (``DRT-1010``, non-orthogonal wire).
With those 1,582 nets' wires destroyed as well it read the database, but
its first iteration reported 158,679 violations at 30%, so it was stopped,
and the stage is not part of the flow yet.

Own checks on the final database, all passing except the clock insertion:

==========================  ================================================
check                       result
==========================  ================================================
floorplan (freeze band)     pass, 45.6% utilization, 9 chains
clocks (``check-clocks``)   SRAM pins -0.03 to +0.26 ns from their
                            registers' mean, port registers spread
                            0.435 ns; latest register 4.522 ns against
                            4.50 (fail)
scan shift                  pass, 9 chains, 4,330 flops
four-state reset            pass, 15 control outputs known, ``scan_out``
                            low (run 007: 5 unknown)
soft map slack              2.34 ns against the 1.5 ns reserve
==========================  ================================================

The bad cases of the clock check and of both gate-level simulations fail on
this database as they must (``make check-clocks-bad``, ``scan-shift-bad``,
``reset-x-bad``). The layout is ``008-layout.png`` and the global
route's estimated congestion ``008-congestion.png``.
