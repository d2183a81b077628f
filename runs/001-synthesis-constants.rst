==========================================
001: constants across the unit boundaries
==========================================

The first synthesis of the complete RTL kept every module as its own
hierarchy (``SYNTH_HIERARCHICAL = 1``, ``SYNTH_MINIMUM_KEEP_SIZE = 0``) so that
cells could be counted per unit. It gave 106,790 cells and 0.571 mm² of cell
area, against the size estimate of 39,000 cells and 0.55 mm² after scan, tree and
repair. The floorplan step then tied off thousands of pins one by one::

    [INFO RSZ-0042] Inserted 5693 tie sky130_fd_sc_hd__conb_1 instances.

Those are module inputs that a parent drives with a constant. Kept hierarchy
stops Yosys from folding them, so the logic behind each constant stays in the
netlist.

We set ``SYNTH_OPT_HIER = 1``, which runs Yosys's ``synth -hieropt`` and
pushes constants across the boundaries while the hierarchy stays for the
count.

==================  ============  ============
figure              before        after
==================  ============  ============
cells               106,790       84,005
cell area           0.571 mm²     0.470 mm²
``u_xform`` cells   52,575        38,418
``u_dfe_loop``      31,406        23,055
``u_coef``          18,878        18,230
flops (incl. ICG)   4,511         4,481
==================  ============  ============

Both figures are at synthesis, before scan, placement repair and the clock
tree, and come from ``flow/scripts/cell_count.tcl`` on ``1_synth.odb``. The
design still has 2.2 times the planned cell count, mostly in the transform
engine, while its area is near the estimate. The count is reported to the
RTL owners. The first netlist was placed but failed the placement check
(run 002), so its timing was not compared.
