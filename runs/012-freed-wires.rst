=====================================================
012: routed repair that frees the nets it reroutes
=====================================================

Run 012 takes run 010's detailed route (run 011's content keys up to the
route stage match) through the repair stage of commit e5b01d1, then the final
stage and sign-off. The sign-off configuration lists the SRAM address pins
under ``[[timing.macro_pin]]`` (commit 0558ae4).

What the slew violators were
============================

The slew report of run 011's sign-off was read net by net (driver, loads,
the routed length on each layer against the pins' box, and the global
route's guides). At ss_100C_1v60, 104 of the 321 pins were SRAM address pins
at 0.10 to 0.13 ns against the view's 0.04 ns, and most of the rest sat on
nets that the routed repair had created or rerouted and that the router had
taken far round::

    net                                   pins' box   routed     guides     slew
    slew_net29023 (buf_8 to buf_8)        170 um      3,476 um   4,228 um   2.89 ns
    u_xform/.../u_cmul/net23192           274 um      2,664 um              2.05 ns
    slew_net29058 (buf_16 to buf_8)       244 um      2,830 um   3,347 um   1.80 ns
    u_bank3/net23656 (11 antenna diodes)  330 um      2,017 um              1.19 ns

The guide of slew_net29023 runs from its driver east of bank 0 out to the
die's west edge, up met2 along it to the top edge, and back. In the repair
session the incremental global route counts every existing wire as a
blockage: its resources were 564,372 against 1,120,592 in the first global
route (met1 117,581 against 348,326), and they include the wires of the nets
that the repair is about to route again, since those are destroyed only after
the route has started. A new net whose old corridor is still counted as full
is sent round. Two other fixes were tried on run 011's round 1 in a scratch
copy and not kept: layer adjustments of 0 in the incremental route (guides
184,264 to 153,132 um over 62,754 um of pin boxes, the same nets detoured),
and guides of the repair's own over each net's pins' box on every layer (the
detailed route fell only from 4,964 to 993 violations in eleven iterations,
on 54 such nets or on all 253).

Fix
===

Each repair round now runs twice with the same inputs. The plan pass
repairs, lists the nets that it would route again, and stops. The apply
pass destroys those nets' wires before the incremental global route starts,
then repairs the same way and routes::

    [INFO FLW-0964] Routed repair, plan: 253 nets listed
    [INFO FLW-0963] Routed repair: wires of 185 planned nets freed before the global route
    [INFO FLW-0961] Routed repair: 138 new or resized cells, 0 removed, 253 nets routed again
    [INFO FLW-0966] Route guides: 117024 um over 62754 um of pin boxes on 253 nets, 6 detoured: ...
    [INFO FLW-0960] Routed repair, round 2, before: setup 0.344 ns, hold 0.087 ns, 247 slew and 0 capacitance violators
    [INFO FLW-0961] Routed repair: 26 new or resized cells, 0 removed, 45 nets routed again
    [INFO FLW-0966] Route guides: 24737 um over 13292 um of pin boxes on 45 nets, 0 detoured:
    [INFO FLW-0962] Routed repair, after: setup 0.360 ns, hold 0.088 ns, 132 slew and 0 capacitance violators

Round 2 now starts from +0.344 ns and 247 violators (run 011: -0.455 ns and
449). The detailed routes ended at no violation: round 1 in eight
iterations (3,287, 819, 725, 121, 86, 81, 81, 0), round 2 in four, the
antenna session in seven. The repair and final stages took 49 minutes on
14 threads beside an ECO run on 8. The final database holds 97,981 cells.

Results
=======

.. image:: 012-layout.png
   :width: 600

==========================================  ==========================  ==========================
sign-off item                               run 011                     run 012
==========================================  ==========================  ==========================
setup, worst over modes and corners         +0.305 ns                   +0.303 ns
hold, worst                                 +0.078 ns                   +0.085 ns
slew over 0.5 ns, ss / tt / ff              321 / 157 / 136 pins        132 / 5 / 0 pins
worst slew                                  2.89 ns (signal net)        0.875 ns (clock leaf)
capacitance, antenna, DRC, LVS              pass                        pass
cell area                                   634,841 µm²                 634,153 µm²
power on the workload                       122.2 mW                    122.0 mW
static drop, VDD                            0.52%                       0.52%
==========================================  ==========================  ==========================

The run 011 column counts the SRAM address pins; they are now held to the
SDC's limit (104 pins at each corner). ``signoff run --record`` renewed the
record from this database first; then ``signoff run signoff/ifdfe.toml``
ended ``SIGNOFF OPEN ifdfe (not signed off): 29 passed; open: electrical``::

    electrical slew/func/ss_100C_1v60 | 132 pins over; worst clkbuf_leaf_3_xform_clk/A 0.875 ns (at most 0.5), clkbuf_leaf_5_xform_clk/A 0.8697 ns (at most 0.5)
    electrical slew/func/tt_025C_1v80 | 5 pins over; worst clkbuf_leaf_3_xform_clk/A 0.5914 ns (at most 0.5)
    note: 144 listed macro pins are held to the SDC's limits in place of their own

What is left over the limit at ss, read net by net: seven clock-tree nets,
each a clkbuf_16 of the tree builder driving 700 to 2,100 um of H-tree or
leaf wire (0.57 to 0.875 ns; clknet_4_1__leaf_xform_clk routed at 2.8 times
its pins' box), which the routed repair leaves to the tree; and six signal
nets between 0.51 and 0.62 ns, four of them 620 to 790 um long into SRAM
input buffers with 8 to 13 antenna diodes each, two from repair buffers over
430 to 450 um. The item stays in ``signoff/pending`` after the three fixes
of runs 010 to 012.

The project's own checks ran on this database after sign-off, each as
``make signoff`` runs it; their results are in the run table.
