==================================================
013: the ECO revision on run 012's final database
==================================================

Run 013 is ``make eco-layout`` on run 012's final database with the netlist
patch of the last session (370 cells added, 3 removed on the synthesized
base), with the ECO stage of commit 9e37cdc on 8 threads, beside run 012's
sign-off.

What limited the earlier trials
===============================

The trial on run 010's database (last session) ended at 744 cells added,
removed or moved, and its detailed route at 96 violations after 30
iterations. Three causes were read from its reports and from trials on run
011's database in a scratch copy this session:

* The patch's cells come from a mapping for fewest cells at the smallest
  drives, and the worst path through them (the divider's zero-remainder
  test into ``u_dfe_loop/keep_low``) read -13.69 ns at placement. Sizing the
  new cells alone, with every base cell held, took it to -2.71 ns with no
  cell added (40 cells sized up).
* ``repair_design`` worked on every net that a new cell touches, base nets
  that the patch only reads included. With placement parasitics those
  showed slew that their routed wires do not have (303 of 617 nets), and it
  put 230 buffers on them. It now repairs only the nets that new cells drive
  (202 violations on 372 nets, 158 buffers).
* The incremental global route on a routed database counts every existing
  wire as a blockage (run record 012). 134 of the 824 changed nets got
  guides over three times their pins' box; with guides of their own over
  their boxes, the detailed route came down only slowly (9,711 violations,
  then 6,236, 5,218, 3,625 and 3,175). The stage now runs twice with the same
  inputs: a plan pass patches and repairs, lists the changed nets and the new
  cells' places, and stops; the apply pass frees the wires of those nets and
  of every net on a base cell within 10 µm of a new cell, which the router
  routes again along their own guides, so that the global route sees those
  tracks free. On run 011's database that left 43 detoured nets, and setup
  at global route read -3.23 ns (-16.22 with guides of their own).

Run
===

::

    [INFO FLW-0970] ECO timing, sized: setup -2.712 ns (TNS -19.018), hold -0.660 ns, 1305 slew and 21 capacitance violators
    [INFO FLW-0970] ECO timing, repaired: setup -0.232 ns (TNS -0.922), hold 0.017 ns, 694 slew and 1 capacitance violators
    [INFO FLW-0973] ECO cells, placed: added 555, removed 12, moved 13, in all 580 of 400
    [INFO FLW-0977] ECO apply: 9427 base cells near new ones; wires of 9901 nets freed before the global route
    [INFO FLW-0966] Route guides: 213629 um over 94825 um of pin boxes on 824 nets, 43 detoured: ...
    [INFO FLW-0970] ECO timing, global_route: setup -6.378 ns (TNS -441.064), hold -0.191 ns, 843 slew and 11 capacitance violators

The detailed route of the apply pass routes the 824 changed nets and the
9,901 freed ones. It came down slowly and ended its 30 iterations at 16
violations::

    20,630 12,782 11,106 4,856 2,477 1,930 1,683 1,357 1,187 1,108 1,066 1,041
    1,012 751 448 253 187 350 117 114 85 56 40 39 38 38 38 18 16 16

Iterations took about three minutes each, most of that in a few workers on
one thread. The antenna check then found 45 nets over their ratio
(``ANT-0002``), and the detailed route after the first repair stopped::

    [ERROR DRT-0352] Input route guides are congested.

as the base's repair session did in run 010 before its antenna rounds moved
to a session of their own. The stage writes its database only at the end, so
there is no routed ECO database, GDS or hand-off views, and no sign-off of
the layout.

Sign-off of the netlist
=======================

The stage's first pass, made to write its database after placement and
repair (``eco_layout.tcl`` with the cell report telling resized cells from
moved ones, ``ECO_PASS=plan``), gave the placed and repaired ECO netlist,
which ``signoff run signoff/ifdfe_eco.toml --only
lock,design,size,equiv,rtl,structure,crossings,frozen,goals`` judged with the
resynthesized patched RTL as the reference::

    PASS  structure    7 of 7 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       9 of 9 items passed
            note: clock_tree: frozen.except allows 67 changes
            note: placement: frozen.except allows 21 changes
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1 of 14096 compare points rest on 20000 random cycles (u_coef.square_real[13])
    FAIL  goals        0 of 5 items passed
            fail eco_cells: 589 (at most 400)

The other four goals failed only because that run measured no bench or die
figure. The ``[frozen]`` table's exceptions (``signoff/ifdfe_eco_frozen.toml``)
are generated from the pass's cell report: 12 base buffers removed, 9 base
cells moved, and the 67 new registers on existing clock leaves. The first
table, which listed four cells that were only resized in place, failed the
check (``4 frozen.except names that match no change``); the report now tells
them apart. ``make eco-function`` passed on the patched RTL: bench, coverage
(99.9% of lines, 98.7% of branches) and mutants (90%, control 95%).

Open
====

* Size: 589 cells against 400 (``signoff/pending``). The patch alone adds
  370 cells and its 615 nets average 144 µm, because the change spans the
  APB registers, the configuration crossing, the sample unit, the sequencer
  and the feedback loop; slew repair at the slow corner adds 158 buffers and
  timing repair 27.
* Layout: the antenna rounds need a session of their own, as in the base's
  repair stage (write the routed database after the detailed route, then
  repair antennas from it), and the last 16 router violations. Freeing fewer
  nets (a smaller window than 10 µm) would shorten the route. None of this
  was run.
