=======================================
006: first detailed route, met1 crowded
=======================================

The first pass to detailed routing (commit 8baf551, the clock tree of run
005, no repair after global route) was stopped in its fourth iteration. The
violations fell slowly at first, and each iteration took about 19 minutes on
eight threads:

=========  ==========  ======  =====  =====
iteration  violations  met1    met2   met3
=========  ==========  ======  =====  =====
0          65,729      56,592  6,630  1,835
1          48,016      44,295  3,094    438
2          45,766      42,528  2,634    350
=========  ==========  ======  =====  =====

Nearly all are shorts and spacing on met1. The router's wire split explains
it::

    Total wire length on LAYER met1 = 1239937 um.
    Total wire length on LAYER met2 = 1024014 um.
    Total wire length on LAYER met3 = 442884 um.
    Total wire length on LAYER met4 = 227240 um.

Global route had kept only 20% of met1 and met2 back (run 004), because
larger reserves left overflow. It therefore planned 42% of the wire on met1,
which the cells' pins and rails leave little room for, and met3 and met4 carry
less than a quarter. We stopped the run after three iterations because the
count seemed to level off. Run 007, on nearly the same netlist, shows that it
does not: the same 47,000 after the third iteration fell to 10,638 and 1,485
in the next two, when the router's later passes take over. Stopping here was
therefore a misjudgement, and the crowding of met1 costs time, not
routability. The global-route timing report showed the pressure all the
same: one transform-engine net (``u_re_tree/_2269_``, an a21oi_1 in channel
C12 with its loads 300 µm away in L1) has 0.46 pF of routed wire, a detour of
about ten times its span, and 14.9 ns of slew. Its driver sits in channel
C12, 270 µm west of L1, where the placer spread the multiplier's cells.

Two more faults came out of this pass. The SRAM clock branch's column nets had
0.88 ns of slew once routed, against 0.5 ns in the SDC, and their SRAMs were
clocked about 1.2 ns after their registers, which gave -0.41 ns of hold at
``u_chan``'s data inputs at global route. And ``insert_buffer`` gave one delay
buffer the name of a net (``sram_clk_delay28335``), so the written netlist
could not be read back by Yosys, and every netlist check stopped.

Fixes taken into run 007: the SRAM branch split at the median down to three
pins a leaf, distinct stems for inserted buffers and nets, repair of design
and timing with the global route's parasitics followed by an incremental
route that may leave overflow to the detailed router, antenna diodes before
detailed routing, and a cap of six detailed-route iterations on 14 threads
for this first pass. The detours need the channels' far ends kept free of
logic, which the next placement must settle.
