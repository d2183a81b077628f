=============================================
026: the smaller ECO patch, counted and timed
=============================================

Run 026 rewrites the ECO's patches to the smaller form that run 024
proposed and counts and times it with one mapping. A review of that proposal
(design review E8 to E11) had found that its 326 cells and its 2.5 ns
slack estimate came from different mappings, and that its margin left out
cells that the ``eco_cells`` goal counts. Every job below ran in the ECO
clone at the commits of this run, on run 024's synthesized base (83,938
cells), with no more than four threads. The layout stage was not run.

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
as the layout stage does first::

    ESTIMATE unsized: soft map stage 6.281 ns        (base)
    ESTIMATE unsized: soft map stage 3.572 ns        (patched)
    ESTIMATE sized: soft map stage 5.086 ns
    ESTIMATE sized: through the compare cone 5.086 ns

The worst path runs from ``u_dfe_loop/qam16_q`` through the wide-quotient
term, ``H``, the compare and the gate (``or2``) to the base's select of the
wrap multiplexer and on to ``tap_select[1]``. With the base's routed 2.49 ns
this gives about -0.2 ns unsized and about +1.3 ns sized.

The rows of the proposed form were counted with a copy of
``eco/eco_patch.py`` that names registers after the logic, as in run 024,
because no RTL of that form exists, and timed by the same script.

=================================  =====  =======  ==========  ========  ========
form and mapping                   added  removed  eco_cells   unsized   sized
=================================  =====  =======  ==========  ========  ========
release's patch (run 022)          462    3        465         --        --
proposed form, fewest cells        326    7        333         2.892 ns  4.046 ns
proposed form, delay on demapper   402    7        409         2.656 ns  not read
this form, fewest cells            269    7        276         2.362 ns  3.555 ns
this form, delay on the cone       290    7        297         3.572 ns  5.086 ns
=================================  =====  =======  ==========  ========  ========

The last row is the patch in ``eco/``. It comes in under 300 cells with a
positive estimate only when its cells are sized. It does not reach the aim
of about 250.

What ran
========

==========================  ==========  ==========================================================
target                      time        result
==========================  ==========  ==========================================================
``make eco-model``          8 s         24 passed, the new test of the RTL's bound form included
``make eco-vectors-check``  4 s         base and ECO vectors match the patched generator
``make eco-synth``          1 min 56 s  +52 flops (u_apb_regs 6, u_cfg_sync 13, u_seq 33)
``make eco-prove``          2 min 17 s  proved in round 1, see below
``make eco-estimate``       19 s        as above
``make eco-function``       8 min 28 s  bench 16 of 16, lines 99.9%, branches 98.7%, mutants 90%
                                        and 95%
``make eco-bound-checks``   3 min 35 s  every run passes, the forced divider load fails
``make eco-frozen-bad``     1 s         both plans with a clock cell refused
``make eco-equiv-bad``      1 min 35 s  fails on the unpatched base, as it must
==========================  ==========  ==========================================================

::

    eco_patch: 352 cells mapped, 69 of them found in the base
    eco_patch: 290 cells added (52 registers, 7 inverters), 7 removed, 221 base pins reconnected
    Networks are equivalent.  Time =     7.83 sec
    eco_equiv: 10094 points compared, 0 in one netlist only
    eco_equiv: PASS
    SIGNOFF PARTIAL ifdfe-eco (not signed off): 4 passed; not applicable: lock; ...
    +test=channels: ifdfe_checks: bound held over 38 passes; BENCH PASS
    eco_frozen: refused: u_gate_dfe/u_cell (resized by the plan) is a clock gate, sky130_fd_sc_hd__sdlclkp_4

The model test that builds the RTL's bound form bit for bit failed, as it
must, when ``Lk`` was built without ``e`` (``(True, 1, 2, array([-16,
16]))``). The first ``make eco-prove`` stopped on seven divider registers
of the ECO's netlist without logic: exposing the divider's remainder as a
port had made Yosys rename them. The divider now gives the remainder test
as an output instead, and its registers keep their names.

The ``[frozen]`` table is now generated from the patch and
``eco/frozen_plan.txt`` and committed (7 removed cells, 52 registers, no
planned move or resize). ``make eco-frozen-check``, which ``make
eco-signoff`` runs in place of the old rewrite, failed on run 022's table
and passes on the new one.

Not checked
===========

* The layout stage was not run, so the routed slack, the stage's own cell
  count and sign-off's ``frozen``, ``equiv``, ``crossings`` and ``gatesim``
  checks of this form are not known. Run 022's repair changed about 700
  cells round a larger patch, and the 103 cells left here may not be enough.
* The slack figures are estimates without wires. The sized one drives
  sizing with a 4 ns limit on the stage, which the layout stage does not.
* The crossing of the late core copy (``config_hold`` to ``cfg_threshold``
  through ``capture_late``) was not checked by sign-off, which needs the
  final netlist. The configuration in ``signoff/ifdfe_eco.toml`` still
  names the crossing as before.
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
