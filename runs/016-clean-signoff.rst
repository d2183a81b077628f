=====================================================
016: make signoff from a clean checkout of 4d4481c
=====================================================

Run 016 is ``make signoff`` on a fresh clone of commit 4d4481c, with its
``build`` folder an empty folder, started at 16:38 on the build machine. For
most of its time a second job ran beside it (run 015's ECO stage, 14
threads), so its times are longer than on an idle machine.

Base revision
=============

The base's stages rebuilt from synthesis to the final database in 2 hours
24 minutes (final database written at 19:02). The final netlist is the same
file, byte for byte, as run 012's (``cmp`` of ``6_final.v``), and the
sign-off figures equal run 012's: setup +0.303 ns, hold +0.085 ns, 122.0 mW,
83,938 cells after synthesis, 2,915,932 um of wire. So run 012's figures
come from a clean checkout. No input of a base stage changed between
4d4481c and the commits after it that this session made (they touch
``eco/``, ``runs/``, ``signoff/`` (the ECO's table and pending rows),
``doc/`` and the README).

::

    SIGNOFF OPEN ifdfe (not signed off): 28 passed; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults
    fail slew/func/ss_100C_1v60: 132 pins over; worst clkbuf_leaf_3_xform_clk/A 0.875 ns (at most 0.5) ... [open: ...]
    PASS check-floorplan-final
    PASS scan-shift
    PASS scan-shift-bad
    PASS reset-x
    PASS reset-x-bad
    FAIL check-clocks, see build/check-clocks.log
    PASS check-clocks-bad
    PASS soft-map-slack
    PASS soft-map-slack-bad

``check-clocks`` fails on the insertion limit only (latest clk_core register
4.521 ns against 4.50, as in run 012), which ``signoff/pending`` lists
(``clock_tree``) with its three attempts; the slew of ``electrical`` is
listed there too.

ECO revision
============

The ECO build ran beside the base's sign-off and own checks, as the target
has it, and ended at 21:03 (``eco-build.status`` 0). At 4d4481c the ECO
stage had no repair after the detailed route, so its layout is run 015's
first session with antenna repair and fill: the stage's log repeats run
015's figures to the digit (setup -0.720 ns and 429 slew violators at the
global route). Its sign-off (``make eco-signoff``) failed, as expected:

::

    fail setup/func/ss_100C_1v60: -0.86918 ns (at least 0), u_dfe_loop/tick[6]$_DFF_PN0_/Q to u_dfe_loop/keep_low[4]$_SDFFCE_PN0P_/D; 51 of 9988 endpoints miss
    fail slew/func/ss_100C_1v60: 786 pins over; worst u_dfe_loop/_2565_/B 2.782 ns (at most 0.5)
    fail capacitance/func/ss_100C_1v60: 2 pins over
    fail placement: 69 changes: ...

``frozen`` failed because 4d4481c's ``[frozen]`` table was written from run
014a's cell report; ``make eco-frozen`` writes it from the stage that ran.
The ECO's own results at 4d4481c are superseded by run 015 (commit e0753af
and after).

The ECO's sign-off line and the end of the target::

    SIGNOFF FAIL ifdfe-eco (not signed off): 24 passed; failed: frozen, slack, clocks, electrical, record; open: goals; not applicable: lock, rebuilt, levels, faults
    PASS eco-scan-shift
    PASS eco-scan-shift-bad
    PASS eco-reset-x
    PASS eco-reset-x-bad
    FAIL eco-check-clocks, see build/eco/eco-check-clocks.log
    FAIL eco-soft-map-slack, see build/eco/eco-soft-map-slack.log
    PASS eco-soft-map-slack-bad
    make signoff: failed: check-clocks eco-signoff

``record`` failed since 4d4481c's ``runs/signoff.csv`` had no row for
``ifdfe-eco`` (run 015 recorded them, at e80d886). The whole target took
4 hours 56 minutes (17,736 s), with run 015's stages beside it.

Layout picture: ``016-layout.png`` (the base's final database of this run).
