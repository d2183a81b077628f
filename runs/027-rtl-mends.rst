==================================================================
027: the RTL mends for late bursts and reset crossings, laid out
==================================================================

Run 027 rebuilds the base from synthesis after two mends of the frozen RTL
and follows them into the ECO revision's patch. The first mend releases the
channel memory after a burst that the next ``smp_start`` closed late. The
second keeps a reset's assertion off the crossings' hold registers. Both
were shown by new tests that fail on the RTL before the mend.

Channel release after a late start
==================================

A burst that ended without ``smp_last`` and was closed by the next start
after its last LLR left ``chn_ready`` low for good. Once the next start had
closed the burst, ``burst_gen`` was one ahead of ``chan_gen``, and with none
of the burst's blocks still live ``chan_match`` was zero, so ``chan_started``
was false and ``chan_release`` never fired. Now ``chan_started`` holds
whenever ``burst_gen`` is level with ``chan_gen`` or one or two ahead, and
only one behind (a channel loaded ahead of its burst, which the 2-bit
counters cannot tell from three ahead) still needs a live block of the
channel's generation. Three ahead with no such block cannot occur, because
at one or two ahead the channel is released as soon as its live blocks have
finished M.

The bench's ``+test=late_start`` (also run at the end of ``+test=errors``,
since sign-off takes at most twelve bench runs) offers channels A and B back
to back and places B's start 12 and 2,000 cycles after A's last LLR beat,
for two passes of QPSK, two of 16QAM and one of 16QAM, against a new vector
case ``late_start``. On the RTL before the mend every sequence failed:

::

    BENCH FAIL: cycle 3675: bursts 0 and 1, start 12 cycles late: chn_ready still low 8 cycles after the smp_start that closed the open burst
    BENCH FAIL: cycle 8274: bursts 0 and 1, start 12 cycles late: 4608 cycles after the closing start, 0 samples, 256 channel beats and 128 LLR beats outstanding (smp_ready 1 chn_ready 0)

After it, B's channel is taken 3 cycles after B's start in all six, and B's
LLRs, tags and ``llr_last`` match the model. A scratch build showed the old
RTL failing already with B's start 2 to 6 cycles after A's last LLR beat.
With ``llr_ready`` high throughout, all 512 samples were accepted on the old
RTL, so ``smp_ready`` did not stay low in this bench.

Resets on the crossings' load edges
===================================

Each sender loaded its hold register straight from its sources, which the
sender's reset clears as soon as it asserts. An assertion in the setup
window of a load edge could leave the hold register a mixture of old and
cleared bits, and the reset's own clear of the request made the receiver
capture it. Each sender now loads ``config_sample`` (``status_sample``)
first, and copies it into the hold register two edges later only if a live
flop that samples the reset saw none at the edge between. A first form
cleared the request with the asynchronous reset. The crossing bench then
found the core capturing on that forced toggle as little as 6.5 ns after a
commit that the live flop still allowed, so the request is now cleared by
the live flop at a clock edge (31cb327).

The crossing bench replaces ``sample_register`` with a model that takes the
old or the new value of any bit whose input moved within 1.2 ns before the
edge, places resets in that window before load edges and between a load
and its commit, and checks that every snapshot captured on either side is
one that the register file or the core counter held. ``make crossing-bad``
runs it on both earlier forms, each of which must fail:

::

    ERROR mixed configuration snapshot: core captured 049, which the register file has not held in the last 1000 ns
    ERROR mixed status snapshot, blocks 59
    58235603 ERROR core captures configuration bit 4 before it arrives

With the plain register the form before the mend showed no mixed capture,
so the window model is what exposes it. Worst figures over three seeds of
``make crossing`` at 6e53b30, in ``clk_core`` cycles, against the bounds that
the interface specification now states:

=======================================================  =====  =====
figure                                                   worst  bound
=======================================================  =====  =====
write to the core                                        18.3   32
core reset release to ``cfg_valid``                      14.8   16
STATUS age at a read                                     20.2   32
core reset release to cleared STATUS                     17.3   32
seventh pclk edge after presetn's release to cfg_valid   3.8    16
=======================================================  =====  =====

The sender's wait after its reset is two edges instead of three, so a
transfer takes one sender edge longer than before (write to the core was
11.8 cycles), and the core's request after an APB reset now comes within
seven ``clk_core`` cycles instead of five.

Two of sign-off's mutants in the new logic survive the zero-delay bench
(``u_status_live.q`` stuck at 1, and the sample's load select inverted).
The crossing bench fails both, with counts that the core never held and
samples that differ from what was presented at their load. Sign-off's
mutants check runs only the top-level bench, so it keeps counting them as
survivors (86.7% of all and 90% of control mutants, against 85% and 70%).

The ECO revision
================

The patch follows: THRESHOLD joins the 16-bit sample and hold registers.
The ECO's crossing bench (``make eco-crossing``) found that the core copy of
the threshold, read from the hold register a cycle after the capture, could
meet a new commit: after a core reset the core can capture twice in
consecutive cycles, and the pclk side can take the one-cycle acknowledge
pulse as an answer. In the worst of 208 seeds the hold changed 0.32 ns
after that late read. The threshold is now captured with the other fields
and handed on a cycle later. ``make eco-crossing-bad`` must fail the
threshold loaded at the load and a copy two cycles late.

Synthesis of the patched RTL keeps the name ``tag_index[1]`` where the
base's keeps ``ffc_addr`` for the same merged flops, and the patch flow had
stopped on registers without logic. ``eco/match_names.py`` gives such
registers the base's names in the ECO's dump. The wrap gate pins that
``threshold_logic.sv`` takes over were found again on the new netlist.
``eco-prove`` passes in its first round with 319 cells added (66 registers)
and 7 removed, and ``eco-function`` (bench 16 of 16, coverage 99.9% and
98.8%, mutants 86.7% and 95%), ``eco-bound-checks`` and ``eco-vectors-check``
pass. The ECO's layout was not built on this run's base.

The layout
==========

The base was rebuilt from synthesis, and the ECO revision was not laid out.
A first start at e660c7c was stopped in global route once the crossing
bench had found the request race above.

Attempt a (31cb327)
-------------------

Global route kept a total overflow of 166 after 50 extra iterations. It fell
to about 130 by the fifteenth and stayed there, so the rest was structural:

::

    Total          1119944        439272           39.22%             7 /  3 / 166
    [ERROR GRT-0116] Global routing finished with congestion.

Of the 119 GCells in the last report, about 100 lay at the east end of C12
under column A, where both banks' read data (``bank_dout1``, and
``bank_din0``) leave the channel, and about 40 in S under column A. The
transform engine's cells filled 41% of the east half of that stretch of C12
and 53% of L1 beside its mouth, and the sample FIFO 37% of S under column A.
The tree stage had also placed 387 balance stages, against 201 in run 025:
one gate clone's cluster of 14 registers spanned 94 by 487 µm, its tree made
the latest tap, and 115 of the 116 taps were delayed to it, most by three or
four clkbuf_16. ``trim_cluster`` had kept every cluster under 16 registers
whole, however wide.

Two changes went into the next placement (804d5d5): a partial blockage of 70
over the east half of C12 under column A during global placement, as for
the sample FIFO, and every wide cluster of 4 or more registers halved.

Attempt b (804d5d5)
-------------------

The tree stage delayed 117 of 124 taps with 237 stages (tap means 3.540 to
3.769 ns), and global route cleared its overflow between the fifteenth and
the twentieth extra iteration (238, 48 and 21 after 5, 10 and 15).

=====================================  ==============  ==============
item, placement estimate at ss         run 025         run 027
=====================================  ==============  ==============
insertion delay, latest clock pin      3.843 ns        3.811 ns
port registers' spread (streams)       0.302 ns        0.211 ns
SRAM clock pins against registers      -0.21 to +0.20  -0.12 to +0.15
clock gates, clkbuf_16, clkinv_16      78, 789, 67     78, 876, 59
balance stages                         201             237
setup, hold after the tree             +1.04, +0.36    +0.90, +0.38
setup, hold after global route         +0.96, +0.36    +0.76, +0.38
=====================================  ==============  ==============

Detailed route, routed repair and final database
------------------------------------------------

The detailed route ended with no violation after 1 hour 44 minutes, its
antenna rounds adding 121, 17 and 3 diodes. The routed repair's two rounds,
read at the flow's extraction (setup and hold at ss and ff, slew violators
at ss):

=========================  ========  ========  ===============
point                      setup     hold      slew violators
=========================  ========  ========  ===============
before round 1             +0.246    +0.071    428
after round 1              +0.102    +0.070    163
after round 2, antennas    +0.090    +0.071    50
=========================  ========  ========  ===============

The final database holds 97,730 cells at 47.4% utilization, within the
freeze band of 46% ± 2 (``make check-floorplan-final`` passed).

Sign-off
--------

``signoff run`` on that database at 55be24a was cut off with its machine
before its DRC and its project check had ended, so it gave no verdict and
no report was read for its figures. Of what it printed, these passed: lock,
design, structure, bench (16 of 16), antenna, grid, placement, macros,
equiv, coverage, crossings, mutants (86.7% and 90%), parasitics, slack,
corners, gatesim, exceptions, constrained, sdc, routing, power, ir, rtl and
lvs. Size and electrical stayed open, and clocks failed:

::

    clock pin slew at tt_025C_1v80: 160.17 ps against 150, on
    u_rst_core/second_stage and u_rst_core/first_stage

The two flops of the core reset synchronizer stand by the north edge at
(650, 1480) µm, and the tap clustering had joined them to
``clk_core_tap_9``, whose other registers lie about 450 µm away, because
``trim_cluster`` left clusters of fewer than four registers whole however
wide. Electrical listed 50 pins over the slew limit at ss_100C_1v60, 6 at
tt_025C_1v80 and 5 at ff_n40C_1v95, worst 1.351 ns at
``u_ffc/slew_buffer29241/A``: the inputs of buf_8 slew buffers that round 2
put beside ``u_ffc`` and ``u_bank1``, each on a one-load net from a buf_12 or
buf_16 130 to 270 µm away that the round's incremental route detoured (its
report lists ``u_ffc/slew_net29223``, ``29221``, ``29214`` and ``29206``
among 9 detoured nets). No clock net was on the list (run 022: 132, 5 and
0 pins, mostly on seven clock-tree nets).

The project's own checks on the same database: ``check-floorplan-final``,
``scan-shift`` (9 chains, 4,394 flops) and ``scan-shift-bad``, ``reset-x``
and ``reset-x-bad``, ``check-clocks`` (insertion 3.786 ns against 4.50, port
registers' spread 0.338 ns, SRAM clock pins -0.139 to +0.115 ns) and
``check-clocks-bad`` passed. ``soft-map-slack`` needs sign-off's parasitics
and was not run. These ran with ``make -o final -o cts``: the shift SDC had
changed at c1eab49 and is part of the floorplan's key, so the layout was
not rebuilt at that commit.

``.ci/run`` on a clean clone of 55be24a, with an empty home folder and four
cores beside the flow, passed in 1,016 s.

What was not done
-----------------

The final database was lost with the machine before the sign-off ended, so
run 027 has no sign-off verdict and no layout picture, and run 028 rebuilds it at the commit that
mends the two failures above. The ECO revision was not laid out on run
027's base.
