=============================================
026: the smaller ECO patch, counted and timed
=============================================

Run 026 rewrites the ECO's patches to the smaller form that run 024
proposed and counts and times it with one mapping. A review of that proposal
(design review E8 to E11) had found that its 326 cells and its 2.5 ns
slack estimate came from different mappings, and that its margin left out
cells that the ``eco_cells`` goal counts. Every job below ran in the ECO
clone on run 024's synthesized base (83,938 cells), pinned to four cores.
The layout stage was not run.

Cause and fix
=============

The proposal's area mapping left the compare cone in long chains, and its
delay mapping of the whole demapper cost 76 cells more. We mapped the
compare cone alone for delay and everything else for fewest cells, and made
the form itself cheaper: one compare per axis against ``H`` and one against
``Lk`` (three before), an all-zero test on five quotient bits, no term for
the impossible 16QAM case ``q = 64`` with nothing left over, and 4:1
multiplexer cells for the slot read. The burst copy in ``u_seq`` now has
its reset. The specification (ECO design-in) describes the form.

The timing was read on the patch applied to the synthesized base rather
than on the demapper alone, with OpenSTA at ss_100C_1v60, the functional
constraints and no wires (``make eco-estimate``). It was read unsized, and
again after the patch's own cells were sized up with every base cell held,
as the layout stage does first. The first complete form (290 cells) read::

    ESTIMATE unsized: soft map stage 6.281 ns        (base)
    ESTIMATE unsized: soft map stage 3.572 ns        (patched)
    ESTIMATE sized: soft map stage 5.086 ns

Its worst path ran from ``u_dfe_loop/qam16_q``, a register with many base
loads, through the wide-quotient term, ``H``, the compare and the gate to
the base's select of the wrap multiplexer. Against the base's routed
2.49 ns that is about -0.2 ns unsized. We therefore registered whether the
16QAM quotient is below 64 with the divider's fifth step (``bound_wide``
and ``bound_band``, 18 cells more, 2 of them flops), which took the modulation
off the path::

    eco_patch: 369 cells mapped, 73 of them found in the base
    eco_patch: 308 cells added (54 registers, 12 inverters), 7 removed, 221 base pins reconnected
    ESTIMATE unsized: soft map stage 4.211 ns
    ESTIMATE sized: soft map stage 5.655 ns

The worst path now starts at the divider's remainder register and runs
through the test for a nonzero remainder. The estimates are about +0.4 ns
unsized and about +1.9 ns sized.

The rows of the proposed form and the other mappers were counted with a
copy of ``eco/eco_patch.py`` that names registers after the logic, as in
run 024, and timed by the same script as ``make eco-estimate``. A copy of
the final logic gave the same 308 cells and figures that way.

=================================  =====  =======  ==========  ========  ========
form and mapping                   added  removed  eco_cells   unsized   sized
=================================  =====  =======  ==========  ========  ========
release's patch (run 022)          462    3        465         --        --
proposed form, fewest cells        326    7        333         2.892 ns  4.046 ns
proposed form, delay on demapper   402    7        409         2.656 ns  not read
no range flags, fewest cells       269    7        276         2.362 ns  3.555 ns
no range flags, delay on the cone  290    7        297         3.572 ns  5.086 ns
final form, fewest cells           281    7        288         2.577 ns  3.758 ns
final form, cone by ``&nf``        284    7        291         3.609 ns  4.754 ns
final form, cone by ``&dch; &nf``  270    7        277         3.439 ns  4.455 ns
final form, delay on the cone      308    7        315         4.211 ns  5.655 ns
=================================  =====  =======  ==========  ========  ========

The last row is the patch in ``eco/``. No row under 300 cells has both
estimates positive, and none comes near the aim of about 250.

What ran
========

The final form ran through these targets. The form without the range flags
had passed the same ones before (bench, coverage and mutants in 8 min
28 s, with the same results).

==========================  ==========  ==========================================================
target                      time        result
==========================  ==========  ==========================================================
``make eco-model``          9 s         24 passed, the new test of the RTL's bound form included
``make eco-vectors-check``  3 s         base and ECO vectors match the patched generator
``make eco-synth``          1 min 43 s  +54 flops (u_apb_regs 6, u_cfg_sync 13, u_dfe_loop 2,
                                        u_seq 33)
``make eco-prove``          2 min 15 s  proved in round 1, 10,094 points
``make eco-estimate``       17 s        as above
``make eco-function``       8 min 24 s  bench 16 of 16, lines 99.9%, branches 98.7%, mutants 90%
                                        and 95%
``make eco-bound-checks``   2 min 36 s  every run passes, the forced divider load fails
``make eco-frozen-bad``     1 s         both plans with a clock cell refused
``make eco-equiv-bad``      1 min 35 s  fails on the unpatched base, as it must (flagless form)
==========================  ==========  ==========================================================

::

    Networks are equivalent.  Time =     7.83 sec
    eco_equiv: 10094 points compared, 0 in one netlist only
    eco_equiv: PASS
    +test=channels: ifdfe_checks: bound held over 38 passes; BENCH PASS
    eco_frozen: refused: u_gate_dfe/u_cell (resized by the plan) is a clock gate, sky130_fd_sc_hd__sdlclkp_4

The model test that builds the RTL's bound form bit for bit failed, as it
must, when ``Lk`` was built without ``e`` (``(True, 1, 2, array([-16,
16]))``). The first ``make eco-prove`` stopped on seven divider registers
of the ECO's netlist without logic: exposing the divider's remainder as a
port had made Yosys rename them. The divider now gives the remainder test
as an output instead, and its registers keep their names.

The ``[frozen]`` table is now generated from the patch and
``eco/frozen_plan.txt`` and committed (7 removed cells, 54 registers, no
planned move or resize). ``make eco-frozen-check``, which ``make
eco-signoff`` runs in place of the old rewrite, failed on run 022's table
and passes on the new one.

Not checked
===========

* The layout stage was not run, so the routed slack, the stage's own cell
  count and sign-off's ``frozen``, ``equiv``, ``crossings`` and ``gatesim``
  checks of this form are not known. Run 022's repair changed about 700
  cells round a larger patch, and the 85 cells left here may not be enough.
* The slack figures are estimates without wires. The sized one drives
  sizing with a 4 ns limit on the stage, which the layout stage does not.
* The crossing of the late core copy (``config_hold`` to ``cfg_threshold``
  through ``capture_late``) was not checked by sign-off, which needs the
  final netlist. The configuration in ``signoff/ifdfe_eco.toml`` still
  names the crossing as before.
* The four-state reset simulation was not run on this form. The range flags
  and the slots have no reset and are written before they are read.
* The table's exceptions name synthesized cells that the patch removes. If
  the flow has renamed or removed one of them in the final database, the
  table names a cell that does not exist there, and the stage's repair may
  remove or move cells that the table does not list.
* Four mutants survived, all in base RTL: the coefficient unit's clock gate
  enable held at 1 and its reset term inverted (both change only when the
  unit's clock runs), a bit of the reciprocal's restoring step
  (``recip.sv`` line 26), and the decision loop's ``start`` held at 1 in the
  load of ``qam16_q``, ``second_pass_q``, ``last_pass_q`` and ``rho_q``,
  whose inputs the sequencer holds while the loop runs. No better test was
  written for them, and the same rates (90% and 95%) stood in run 022.
