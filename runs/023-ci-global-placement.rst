=============================================
023: CI stops at global placement
=============================================

The last measured ``.ci/run`` (clean clone of adfbd71, empty home folder)
took 1,517 s against the aim of 20 minutes. Most of it was the flow's place
stage, which CI ran in full:

=====================================  ==========
step (adfbd71)                         time
=====================================  ==========
function group before the flow began   2 min 23 s
synthesis and floorplan                2 min 31 s
global placement (``3_3_place_gp``)    5 min 16 s
repair with margins (``3_4``)          8 min 0 s
detailed placement and stage reports   2 min 30 s
CI and floorplan checks                1 min 36 s
power sources and ``make early``       3 min 0 s
=====================================  ==========

Two of these were waste. ``make test`` named the function group first, so
with ``-j2`` its five targets took turns in both job slots and the flow only
started when the last of them did. And ``make early`` depended on
``ci-place``, which ran every CI check a second time before the sign-off
command.

Change
======

CI now stops at ``3_3_place_gp.odb``, the database that the scan stitch
writes after global placement, so the chains exist there. A ``place_gp``
stage in ``flow/flow.mk`` runs the first three ORFS place steps under its
own content key, which is made from the same inputs as the place stage's.
Because both stages write the same files, a run of ``place_gp`` removes
``place.done``, unless that stamp already holds the same key, in which case
the full flow's own global placement is checked as it stands. ``make test``
names the flow group first, and ``make early`` depends on the stage alone.

The checks of adfbd71 gave on this database::

    [WARNING DPL-0006] Site aligned check failed (92726).
    [ERROR DPL-0033] detailed placement checks failed.
    CI FAIL flow unconnected supply: u_xform/g_product\[2\].u_cmul/place24414/VGND
    [ERROR PSM-0069] Check connectivity failed on VDD.
    CI FAIL flow: 46543 problems

    FAIL cells under halos: 130 cells, first ['u_bank0/u_macro_15', 'u_bank0/u_macro_405', 'u_bank1/u_macro_409']

All of these come from placement that is not legal yet. The port buffers,
the placer's timing-driven repair and the scan stitch add cells whose supply
pins only the flow's ``global_connect`` after detailed placement connects
(46,540 pins), and cells off their rows touch no rail. The 130 cells in a halo are
67 ties, 62 buffers and one inverter, 103 of them on an SRAM itself and up
to 67 µm inside the halo's edge. Detailed placement moves them all to rows,
and no row reaches a halo.

The checks were changed as follows:

* ``ci_check.tcl`` judges the SRAMs in place of the tool's placement check:
  fixed, inside the core, overlapping no other SRAM and no row. Every cell
  must be placed inside the core.
* It runs the flow's own ``POST_DETAIL_PLACE_TCL`` before the supply check,
  so what stays open is what the flow would leave open.
* It judges the grid with every movable cell released in memory, so with
  the taps and SRAMs alone.
* ``check_floorplan.py --db-stage global`` prints the cells under halos as a
  note and leaves the verdict to the rows under halos.

A new bad case (``ci-checks-bad``, ``tests/cases/ci_bad/placement.tcl``)
runs in CI (24 s), and the pin access case now also requires the rows
check to fail::

    CI FAIL flow macro u_bank3/u_macro is PLACED, not fixed
    CI FAIL flow macro u_bank2/u_macro overlaps u_bank3/u_macro
    CI FAIL flow unconnected supply: ci_bad_kapwr/KAPWR
    CI FAIL flow check_power_grid VDD: PSM-0069
    FAIL rows under halos: 148 rows reach into an SRAM halo

The SDC part of ``ci_check.tcl`` is unchanged. It was run once by hand on
the new database with ``llr_ready`` misspelled in a copy of the common
constraints and gave ``[WARNING STA-0366] port 'llr_redy' not found.``
between the markers and ``CI FAIL func check_setup: There are 3 input ports
missing set_input_delay. llr_ready``.

Results
=======

``.ci/run`` on a clean clone of 14b87d1 with an empty home folder, its
processes held to eight processors (``taskset``), passed in 824 s. The
function group took 370 s, and the flow group took the whole run:

=====================================  ==============  ==============
step                                   adfbd71         14b87d1
=====================================  ==============  ==============
flow begins                            2 min 23 s      at once
synthesis and floorplan                2 min 31 s      2 min 43 s
global placement                       5 min 16 s      7 min 26 s
repair and detailed placement          10 min 30 s     not run
CI and floorplan checks, bad cases     1 min 36 s      2 min 44 s
power sources and ``make early``       3 min 0 s       50 s
whole ``.ci/run``                      1,517 s         824 s
=====================================  ==============  ==============

Global placement took 7 min 26 s because it shared the eight processors
with the mutants until the function group ended. On its own in this build
it took 4 min 58 s, and the database was the same as in the earlier CI run
(ORFS's hash ``9c0c46e3fa6142f22627`` of ``3_3_place_gp.odb``).

::

    note: supplies judged after the flow's POST_DETAIL_PLACE_TCL, which connected 46540 of 46540 open supply pins
    note: cells under halos not judged, because global placement leaves some on the SRAMs (130 here) and legalization moves them to rows, which no halo holds
    PASS utilization: 42.4% (0.598 mm2 of cells and taps over 1.410 mm2 outside the SRAMs, ...)
    PASS  placement    2 of 2 items passed, 39 s
            note: only taps were judged, by the rows and by the 92597 of 92726 cells that lie on one

The floorplan check reads the design before repair and the SRAM pin buffers,
so its figures are lower than at ``3_place.odb``: utilization 42.4% against
43.4%, and densities L1 53.7% against 54.4%, C12 39.3% against 42.2%, C23
37.1% against 39.4%. The early sign-off's figures are the same as on the
placed database (20,925 timed endpoints, 12 exceptions). Functional setup
at global placement is +1.30 ns and hold +0.45 ns (ss, placement
parasitics, ideal clocks). The flow constraints give -61.38 ns there,
before any repair. CI does not judge slack, and the path was not read.

A ``make place`` in the same build after the CI stage ran the whole place
stage again (``place.done`` had been removed) and wrote the same
``3_5_place_dp.odb`` as the place stage of the earlier CI run (hash
``8759a82fb3fb826d7815``). With both stamps on the same key, the CI stage
then took the full flow's database and ran nothing, and ``make place`` was
up to date. Touching ``flow/settings/place.mk`` and
``flow/scripts/scan_stitch.tcl`` reran nothing. The floorplan check's
other two modes print the same lines as before this change, on that
``3_place.odb`` and on run 022's ``6_final.odb`` (``--stage freeze``).

Not checked
===========

CI no longer judges the row and site legality of standard cells, cells
under the SRAM halos, or whether the flow's connection step actually runs
after detailed placement. These are left to the full place stage, whose
detailed placement fails on illegal cells, and to ``make signoff``. The
early sign-off judges the tap rule only for the 92,597 cells that lie on a
row. The 129 others lie off every row until legalization (the floorplan
check counts 130 cells under the halos).
An edit of a place input after a full build (the keys then differ, so
``place.done`` is removed and both stages run again) was not tried. It
takes the same branch as the first CI run above, where ``place.done`` was
absent.
