=======================================================
003: clock tree and global route on the first floorplan
=======================================================

The placed design of run 002 went through the clock tree and global route on
the trial floorplan (die 2,040.1 × 1,468.8 µm, pin channels of 75 and 90 µm
between the macro rows, logic column L1 of 349.6 µm).

Global route did not converge. After the first pass the router ran its 30
extra iterations without clearing the overflow, and started a second set,
and the run was stopped::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_1_0_xform_clk
    [INFO GRT-0102] Start extra iteration 1/30

The congestion reports (every fifth iteration) hardly moved:

=============================  ==============  ==============
figure                         iteration 5     iteration 25
=============================  ==============  ==============
gcells over capacity           10,784          11,673
horizontal / vertical          7,531 / 3,253   8,384 / 3,289
total overflow (tracks)        13,791          13,639
=============================  ==============  ==============

Two thirds of the overflow is horizontal, and it lies over the two left
macro columns (x from 200 to 600 µm and from 800 to 1,250 µm), spread over
the whole height. Over a macro only met4 is free, which runs vertically, so
every horizontal route between the transform engine in L1 and the banks'
east and west pins must use the pin channels between the macro rows. Those
channels also carry the banks' own pin escapes and the read address of banks
2 and 3, which is the plan's main floorplan risk (review findings F2 and F7).

The clock tree step also showed the next problem. With the tree built and
before repair, the slow corner reported a worst setup slack of -2.13 ns
(TNS -67.3 ns), and ``report_clock_skew`` gave a ``clk_core`` latency of
7.31 ns at ``u_seq/coef_start`` against 3.42 ns at the coefficient unit's
clock gate.

The fix that follows is a wider outline with taller pin channels (110 and
125 µm) and a wider L1 (389.6 µm), judged again at global route. That trial
had not reached global route when this record was written, so the committed
floorplan is still the first one, and F2 and F7 stay open.

Not checked: detailed routing, hold, and the cause of the long clock latency.
