==========================================================
021: the ECO stage with the delay-mapped patch, cut short
==========================================================

Run 021 is the whole ECO stage at commit c8bd981 on run 012's final
database: the netlist patch with the soft map and bound units mapped for
delay (``eco/eco_map.tcl``), four repair rounds with no detour pass, and the
last round's result read before the stage picks the round to go on from
(``eco/pick_round.py``). It ran as ``make eco-layout
ECO_WORK=build/eco/flow10 ECO_PATCH_DIR=build/eco/patch4`` on 14 threads
from 12:16. The build machine was replaced while round 4 was running, and
its folders went with it, so this record holds only the stage's log lines
that were read while it ran; there is no database, layout picture or
sign-off of this run.

Patch
=====

``make eco-prove`` on the new patch passed (``eco_equiv`` PASS on 10,122
compare points): 462 cells added, 3 removed, 282 pins joined to base nets,
against 403 added for the patch mapped for fewest cells throughout.

First session
=============

======================================  ==============  ==============
                                        run 019         run 021
======================================  ==============  ==============
setup after placement and repair (ss)   +0.019 ns       +0.438 ns
soft map stage slack, placed            1.225 ns        1.688 ns
cells after placement                   735             799
nets in the incremental global route    --              1,116, 118 detoured
setup at global-route parasitics        -1.618 ns       -8.202 ns
======================================  ==============  ==============

The first session's detailed route ended at its iteration limit with 2
shorts, ``clknet_2_3_0_dfe_clk`` against the met1 rails near
``clkbuf_3_6_0_dfe_clk``, left for its last 8 iterations; round 1's
detailed route cleared them (0 violations after 20 iterations).

Repair rounds
=============

Each ``before`` figure is the flow's extraction at the slow corner read by
the next round's plan pass (``FLW-0960``), not sign-off.

=====  ==================  =====================  =============  ========================
round  setup before        slew, cap violators    cells changed  nets routed (detoured)
=====  ==================  =====================  =============  ========================
1      -10.473 ns          578, 14                292            495 (92)
2      -0.156 ns           330, 1                 88             145 (53)
3      -0.490 ns           198, 0                 47             78 (25)
4      -0.903 ns           193, 0                 50             81 (32)
=====  ==================  =====================  =============  ========================

Before round 4 the worst path started at ``u_dfe_loop/tick[0]``, ran
through a chain of slew buffers and then the demapper to
``u_dfe_loop/u_demap/tap_select``. As in run 019, the rounds after the
first each route some 25 to 50 nets round the macro, and setup drifts down
while the slew count falls. On these figures the picker would keep round 1
(-0.156 ns) unless round 4's own result read better; that read and the
rest of the stage did not run.

Outcome
=======

The delay mapping gains 0.42 ns at placement and 0.46 ns of soft map slack,
but the setup after the first repair round (-0.156 ns) is no better than run
019's (-0.163 ns): the paths that limit it run through the nets that the
incremental global route detours, not through the patch's depth. Not run:
round 4's result, the antenna session, the final steps and any sign-off.
The same stage at the same commit's scripts runs again in the release run's
``make signoff``.
