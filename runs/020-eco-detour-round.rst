=================================================
020: the ECO stage with a detour pass in round 1
=================================================

Run 020 is the repair rounds of the ECO stage at commit bdf52aa, where every
round had the detour pass of f751191 (and effe795's margin in database
units). The first session's detailed route was run 019's: its inputs are
unchanged since 7681e69, so ``build/eco/flow9`` started as a copy of run
019's folder and ran ``make eco-layout-finish ECO_WORK=build/eco/flow9
ECO_PATCH_DIR=build/eco/patch3`` on 14 threads. For its first 85 minutes it
ran at the lowest priority beside ``make signoff`` on a clean clone of
bdf52aa, which was then stopped in the base's detailed route, since the
stage's time showed that the clone's run could not end in the session. The
run was stopped after round 2's extraction had read round 1's result.

Round 1
=======

::

    [INFO FLW-0966] Route guides: 155897 um over 46053 um of pin boxes on 441 nets, 74 detoured: ...   (plan pass)
    [INFO FLW-0965] ECO repair, detour: 74 nets detoured, 5003 nets listed with their neighbours
    [INFO FLW-0963] ECO repair: wires of 5202 planned nets freed before the global route
    [INFO FLW-0966] Route guides: 717081 um over 342020 um of pin boxes on 5370 nets, 95 detoured: ...
    [INFO DRT-0199]   Number of violations = 16248.     (first iteration)
    [INFO DRT-0199]   Number of violations = 11.        (last, at the limit of 30 iterations)
    [INFO FLW-0960] Routed repair, ECO round 2, before: setup -0.067 ns, hold 0.069 ns, 131 slew and 0 capacitance violators

The apply pass started at 10:10 and wrote its database at 12:45. Round 3's
trial in run 019 had 11 detoured nets and 3,959 neighbours and converged in
28 iterations; round 1 has seven times the detoured nets, and its detailed
route had not converged at the flow's limit.

======================  ===================  ===================
after round 1           run 019 (no detour)  run 020 (detour)
======================  ===================  ===================
setup at ss (flow)      -0.163 ns            -0.067 ns
slew violators at ss    237                  131
hold                    +0.069 ns            +0.069 ns
router violations left  0                    11
round's time            27 min               2 h 35 min
======================  ===================  ===================

Outcome
=======

The pass helps each round's timing and slew, but four such rounds would
take some ten hours, and a release run (base, ECO stage and both sign-offs
from a clean checkout) must end within one working session. c8bd981 keeps
the pass for the rounds named in ``ECO_DETOUR_ROUNDS`` and names none by
default. Not run: the rounds after round 1, the antenna session and any
sign-off of this stage; the clone's ``make signoff`` of bdf52aa, stopped.
