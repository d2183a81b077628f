===========================================
Soft map stage slack at placement (F8)
===========================================

The design review asks that the decision loop's soft map stage keep 1.5 ns of
setup slack at the slow corner, so that the ECO's zeroing gate fits on the
loop path later. ``flow/scripts/soft_map_slack.tcl`` times the 80 endpoints of
that stage (the registered soft decision, its Booth digits and the far taps'
selects in ``u_dfe_loop/u_demap``) on the placed database of run 002, at
ss_100C_1v60 with the functional SDC, 5% OCV, 0.35 ns uncertainty, placement
parasitics and ideal clocks::

    Startpoint: u_dfe_loop/z_re[13]$_DFFE_PP_
    Endpoint: u_dfe_loop/u_demap/tap_select[7]$_DFF_P_
                2.640   slack (MET)
    SOFT MAP worst slack 2.640 ns over 80 endpoints, reserve 1.5 ns
    SOFT MAP PASS

The same script with ``clk_core`` at 10 ns
(``tests/cases/soft_map_bad/ifdfe_func_fast.sdc``) reports 0.140 ns and
fails, as it must.

Not measured yet: the routed slack with extracted parasitics and a built
clock tree, which the review's F8 row finally needs.
