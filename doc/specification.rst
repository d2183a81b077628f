=======================
ifdfe specification
=======================

``ifdfe`` is one channel of the return-link equalizer. It takes blocks of 256
received symbols with a cyclic tail, equalizes each block in the frequency
domain with up to two passes of a soft decision-feedback loop, and streams
6-bit LLRs to the decoder. The block is hardened once in sky130hd and placed
eight times by the chip top. It runs on ``clk_core`` at 80 MHz, with an APB3
register file on ``pclk`` at 50 MHz, asynchronous to the core.

What is seen at the ports and registers is specified in the interface
specification. This document fixes the arithmetic, the schedule, the memories,
the floorplan and the clocking. The bit-exact reference model in ``model/``
implements the arithmetic below and is the reference for every expected value
in the testbench.

Signal model
============

The front end delivers samples ``r(n) = A (h * x)(n) + w(n)`` with a cyclic
block, so that one received block is the circular convolution of the channel
``h`` with 256 symbols ``x``. The constellations have unit energy: QPSK has
axis levels of ±1/√2, 16QAM ±1/√10 and ±3/√10, both Gray mapped per axis. The
constants of the interface are:

===================  ==========================================================
quantity             coding
===================  ==========================================================
sample ``r``         12-bit two's complement I and Q, ``A`` = 512 LSB per unit
channel ``H(k)``     DFT of ``h``, 12-bit two's complement I and Q, 1.0 = 1024
noise ``beta``       ``chn_noise`` = 65536 · σw² / A², unsigned
LLR                  6-bit two's complement in half nats, saturated to ±31
===================  ==========================================================

Note that ``beta`` is the noise variance relative to the symbol energy, so a
code of 655 means 20 dB.

Processing
==========

A block is processed in phases, one at a time, because every phase except the
coefficient computation uses the transform banks.

=====  ==============================================================  ==========================
phase  work                                                            cycles (budget)
=====  ==============================================================  ==========================
F      forward FFT of the block, in place in its incoming region       4 · (64 + L)
C      feedforward coefficient W(k) of every tone into ``u_ffc``       256 + 24
M      Y(k) = W(k) R(k) into region A, G(k) = W(k) H(k) into region B  256 + 12
IA     inverse FFT of region A, giving the equalized block y(n)        4 · (64 + L)
IB     inverse FFT of region B, giving the taps g(n)                   4 · (64 + L)
D      decision loop, one symbol every two cycles                      512 + 48
=====  ==============================================================  ==========================

L is the butterfly's read-to-write latency, at most 10 (the engine has L = 7). A block of one pass
runs F, M, IA, IB and D, with C running beside F. A block of two passes then
runs C, M, IA, IB and D again. With L = 10 the two-pass sum is
296 + 280 + 2 · (268 + 296 + 296 + 560) = 3,416 cycles, against the block
period of 4,096 at the 5 Mbaud symbol rate. The LLRs of the last pass leave
while its D runs, so with ``llr_ready`` high the last LLR leaves a few cycles
after D ends.

Pass 1 uses a reliability of zero, so its feedback is zero and its
feedforward is the linear MMSE filter. Pass 2 uses the mean reliability that
pass 1's D produced.

Input rate and latency
----------------------

Samples may arrive faster than the symbol rate. To hold the latency from a
block's last sample to its last LLR under 4,096 cycles at any input rate, the
256th sample of a block is accepted only when every earlier block has entered
the D phase of its last pass. F of the new block then starts at most one D
phase (560 cycles) later, and the block needs at most 3,416 cycles after that,
so the latency is at most about 3,980 cycles with the budgets above, plus a
cycle for each hand-over between phases and the LLR tail. The RTL's phases
take 286 (F, IA, IB), 274 (C), 265 (M) and 549 (D) cycles from start to done,
and the measured figure is ``latency_cycles`` of the sustained workload.

Block descriptors
-----------------

Every block carries a descriptor, written when the block's first sample is
accepted: pass count, modulation and burst tag (all three taken at the
burst's ``smp_start``), and a last flag, set when the block is closed by
``smp_last`` or by a new ``smp_start``. Four blocks can be live at once: two
whose LLRs wait in the two LLR buffers, one processed up to its last D and
waiting for a buffer, and one being received. The queue therefore has four
descriptors, and ``smp_ready`` is held low while all four are in use. A
register write reaches only bursts that start after it, because every unit
reads the descriptor of its own block.

Number formats and arithmetic
=============================

All arithmetic is on integers. Two helper functions are used throughout.

``rs(v, n)``
   Round half up and shift: ``floor((v + 2^(n-1)) / 2^n)`` for n ≥ 1, and v
   for n = 0. Negative values are shifted arithmetically.

``satN(v)``
   Clamp to the signed N-bit range ``[-2^(N-1), 2^(N-1) - 1]``. ``sat6`` and
   ``sat8`` are the exceptions: they clamp symmetrically to ``[-31, 31]`` and
   ``[-127, 127]``.

Transform array
---------------

The four banks ``u_bank0`` to ``u_bank3`` hold 1,024 complex points as four
regions of 256. A word holds I in bits [15:0] and Q in bits [31:16], 16-bit
two's complement.

==========  =======================================================
region      use
==========  =======================================================
0 and 1     incoming block, which F turns into the kept spectrum R
2           working region A (Y, then y)
3           working region B (G, then g)
==========  =======================================================

Point ``i`` (0 to 255) of region ``r`` lies in bank
``(ds(i) + (r == 3)) mod 4`` at address ``64 r + floor(i / 4)``, where
``ds(i)`` is the sum of the four base-4 digits of ``i``. Points that differ
in one base-4 digit always lie in four different banks, so every butterfly of
every stage reads one word from each bank and writes its results back to the
same places. Region B is rotated by one bank so that the two writes of one
tone in M go to different banks. Incoming blocks alternate between regions 0
and 1, in the order of their descriptors.

Sample ``n`` of a block is point ``n`` of its incoming region, with each
component shifted left by 3 bits. Points that a short block leaves empty are
written with zero.

Radix-4 butterfly
-----------------

All transforms are 256-point decimation in frequency, radix 4, in four stages
``s = 0..3`` with span ``m = 4^(3-s)``. A butterfly takes the points
``p_q = t + j + q m`` (q = 0 to 3), with ``t`` a multiple of ``4m`` and
``0 ≤ j < m``. With inputs ``a_q``, the forward transform forms exactly

::

    X0 = a0 + a1 + a2 + a3
    X1 = a0 - i·a1 - a2 + i·a3
    X2 = a0 - a1 + a2 - a3
    X3 = a0 + i·a1 - a2 - i·a3

and the inverse transform swaps X1 and X3. Each ``X_q`` is multiplied exactly
by the twiddle ``T(e)``, ``e = q · j · 4^s``, whose components are

::

    Tc(e) = round(16384 · cos(2π e / 256))
    Ts(e) = round(-16384 · sin(2π e / 256))     forward
    Ts(e) = round(+16384 · sin(2π e / 256))     inverse

with ``round`` to the nearest integer, halves away from zero. ``T(0)`` is
(16384, 0), so the q = 0 output follows the same formula. The output written
back to point ``p_q`` is

::

    o_q = sat16(rs(X_q · T(e), 14 + sh_s))       per component

where ``X · T`` is the exact complex product and ``sh_s`` is the stage's
shift: 2, 2, 2, 2 for the forward transform and 1, 1, 2, 2 for the inverse.
After four stages, bin ``k`` lies at point ``dr(k)``, the base-4 digit
reversal of ``k``. Note that ``ds(dr(k)) = ds(k)``.

The scale follows from the shifts. R(k) is the DFT of the samples divided by
32, and a block of random data keeps it well inside 16 bits. The inverse
transform divides by 64.

Coefficients (C)
----------------

For each tone ``k`` in order, from ``H = (Hr, Hi)`` in ``u_chan`` and the
previous pass's mean reliability ``rho`` (8 bits, 0 in pass 1):

::

    beta = max(chn_noise, 16)
    P    = Hr² + Hi²                               |H|² = P / 2^20
    cq   = 256 - floor(rho² / 512)                 1 - a(rho), in 1/256
    D    = 16 · beta + floor(cq · P / 256)         denominator, in 2^-20
    e    = bitlength(D) - 1
    Q    = floor(2^(e + 16) / D)                   reciprocal, 2^15 < Q ≤ 2^16
    Wr   = sat16(rs( Hr · Q, e - 2))
    Wi   = sat16(rs(-Hi · Q, e - 2))

W is held with 8 fractional bits, so ``W = (Wr + i Wi) / 256`` is
``conj(H) / (beta + (1 - a) |H|²)``. The word written to ``u_ffc[k]`` holds
Wr in bits [15:0] and Wi in bits [31:16].

The floors bound the feedforward gain. Over all ``|H|``, ``|W|`` peaks at
``1 / (2 sqrt(beta (1 - a)))``, which is below 46 with beta ≥ 2^-12 and
1 - a ≥ 1/2, so W fits its format. The products of M then fit 16 bits
without a shift: ``W H`` is at most 2, and at a tone where ``|W|`` is large
the kept spectrum holds mostly noise, whose RMS after M is at most
``8 · 128 · sqrt(2)`` ≈ 1,450 codes. Random blocks in the model peak near
12,300, and M saturates anything beyond. A per-pass shift from the largest
``|W|`` was considered and dropped, because at 30 dB it cost ``y`` up to five
bits of resolution and put pass 2 below pass 1 on h = [1, 0.9].

The reliability weight is ``a(rho) = rho² / 2``. The full-cancellation weight
``a = rho²`` makes pass 2 worse than pass 1, because the loop cancels only
the post-cursor taps g(1) to g(4) and the larger feedforward gain lets the
pre-cursor taps grow. With half that weight, the model's SINR of pass 2 is
never below pass 1's over the test channels of the design review and any
reliability from 0 to 1 (``model/test_model.py``). On other channels pass 2 is
not guaranteed to gain: for 16QAM from 14 to 23 dB it gave about the same bit
error rate as pass 1, while QPSK gains. The weight also floors ``1 - a`` at
1/2.

Multiply (M)
------------

For each tone ``k``, M reads R(k) from point ``dr(k)`` of the block's
region, W(k) from ``u_ffc[k]`` and H(k) from ``u_chan[k]``, and writes

::

    Y(k) = sat16(rs(W · R, 5))     to point k of region A
    G(k) = sat16(rs(W · H, 7))     to point k of region B

per component of the exact complex products. After IA and IB, the equalized
sample ``y(n)`` lies at point ``dr(n)`` of region A and the tap ``g(n)`` at
point ``dr(n)`` of region B. A tap of 1.0 reads 8,192, and ``y`` is about
``512 · g(0) · x``.

Decision loop (D)
-----------------

D first reads ``g(0)`` to ``g(FB_TAPS)`` (points 0, 64, 128, 192 and 16 of
region B for four taps) and the previous pass's soft decisions of symbols
``256 - FB_TAPS`` to 255 from ``u_soft``, and computes the pass constants with a sequential divider and one
multiplier:

::

    g0c  = max(Re g(0), 16)
    rg   = floor(2^24 / g0c)
    Kq   = 23170 (QPSK) or 51811 (16QAM)         round(2^14 · √2), round(2^14 · √10)
    inv  = min(floor(Kq · rg / 2^13), 2^18 - 1)
    b(j) = sat12(rs(rho · g(j) · rg, 22))        j = 1..FB_TAPS, per component
    den  = max(8192 - g0c, 1)                    pass 1 only
    gq   = min(floor(4 · g0c / den), 255)        pass 1 only, SINR in quarters
    gq5  = floor(205 · gq / 1024)                gq / 5
    c    = class of g0c against the thresholds below, pass 1 only

In pass 1, ``rho`` is 0, so every ``b(j)`` is zero. ``gq`` and ``c`` come
from pass 1 and are kept for pass 2 of the same block, because the SINR
estimate ``g0 / (1 - g0)`` holds only for the linear MMSE filter of pass 1
(in pass 2, g(0) is near ``1 / (1 - a)``). Pass 2 usually has the higher
SINR, so its LLRs and soft decisions are slightly conservative. This relies on
the two passes of a block running back to back in the one decision loop,
which the schedule guarantees. The slope
class ``c`` (0 to 3) is the number of thresholds that ``g0c`` reaches:

==========  =====  =====  =====
modulation  c ≥ 1  c ≥ 2  c = 3
==========  =====  =====  =====
QPSK        4799   6052   6961
16QAM       7177   7651   7912
==========  =====  =====  =====

These are ``S / (1 + S)`` in 2^-13 for ``S = 2^(c - 1/2)`` (QPSK) and
``5 · 2^(c - 1/2)`` (16QAM), so ``2^c`` is the nearest power of two to the
slope of the soft decision at zero.

Then for each symbol ``n`` from 0 to 255, per component:

::

    u(n)  = sat12(rs(y(n) · inv, 16))
    z(n)  = sat12(floor((1024 · u(n) - Σ_j b(j) · s(n - j) + 512) / 1024))
    v     = sat8(z(n))
    s(n)  = soft map of v

where the sum runs over j = 1 to FB_TAPS with exact complex products. For
``n - j < 0`` the sum uses the previous pass's ``s(256 + n - j)`` in pass 2,
and zero in pass 1. In the constellation scale of the loop, one level (1/√2
for QPSK, 1/√10 for 16QAM) is 32.

The soft map gives the expected symbol per axis as a piecewise-linear
function of ``v``, with ``k = 2^c``:

::

    QPSK:   |s| = min(32, k |v|)
    16QAM:  |s| = min(32, k |v|) + min(64, max(0, k (|v| - 64) + 32))

and ``s`` takes the sign of ``v`` (zero for zero). Each stored soft decision
is 8 bits per component, and ``u_soft[n]`` holds ``s_I`` in bits [7:0] and
``s_Q`` in bits [15:8], with bits [31:16] zero.

The reliability sum is ``Σ (|s_I(n)| + |s_Q(n)|)`` over the block, and the
mean reliability for the next pass is ``rho = min(255, sum / 64)`` for QPSK
and ``min(255, sum / 128)`` for 16QAM (floor). It is one when every soft
decision sits at the mean level magnitude.

LLRs are formed beside the loop from ``z`` (12 bits, before ``sat8``), per
component ``v12``:

::

    QPSK:   L  = sat6(rs(v12 · gq, 5))
    16QAM:  t0 = 4 v12                   if |v12| ≤ 64
            t0 = 8 (v12 - 32 sgn(v12))   otherwise
            t1 = 4 (64 - |v12|)
            L0 = sat6(rs(t0 · gq5, 7))
            L1 = sat6(rs(t1 · gq5, 7))

L0 is the sign bit and L1 the inner-or-outer bit of the axis. A positive LLR
favours bit 0, and Gray mapping puts levels -3, -1, +1, +3 (in units) on bit
pairs (b0, b1) = (1, 1), (1, 0), (0, 0), (0, 1). The LLR word of symbol n in
its buffer holds, from bit 0 up in 6-bit fields: L0_I, L1_I, L0_Q, L1_Q for
16QAM, and L_I, L_Q for QPSK, with the unused bits zero. Only the last pass
writes LLRs.

Burst tag
---------

Every burst gets the next value of an 8-bit tag counter, which wraps. After a
core reset the first burst takes ``TAG_BASE``, and each later burst the tag
before it plus one.

Memories
========

Every memory is a ``sky130_sram_1kbyte_1rw1r_32x256_8`` behind the wrapper
``sram_256x32``. Port 0 reads or writes, port 1 only reads, and read data is
taken at the rising edge after the address.

===============  ==================================  ===========================================================
instance         contents                            use
===============  ==================================  ===========================================================
u_bank0..3       transform array                     port 1 reads, port 0 writes (F, M, IA, IB);
                                                     port 1 reads y and taps in D
u_chan           H(k), I in [11:0], Q in [23:12]     port 0: written by the channel input, read in C and M
u_ffc            W(k)                                port 0: written in C, read in M
u_soft           soft decisions of the last pass     port 0: wrap words read, then written in D
u_llr0, u_llr1   LLRs of one block each              port 0: written on D's write cycles, read by the LLR output
===============  ==================================  ===========================================================

Unused port-1 inputs are tied inactive. The sample input writes the incoming
region through port 0 of a bank in any cycle in which the transform engine
does not write that bank. The transform engine leaves the write ports free
between stages, and M uses two banks a cycle, so the 8-entry sample FIFO
never overflows at the symbol rate.

Each block's incoming region is free for the next-but-one block once the
block's last M has read R. Each block's LLR buffer is the one its order
selects, and its last D starts only when the LLR output has drained the block
two ahead of it from that buffer.

The channel memory holds one channel. A burst's blocks start only once the
burst's channel is loaded, and the memory takes a new channel once the last
block of the burst that uses it has finished its last M and no further block
of that burst can arrive.

Units
=====

===========  ============  ==============================================================
unit         module        job
===========  ============  ==============================================================
transform    xform         butterfly, twiddles, addresses, crossbars, the multiplies of M
coefficient  coef          W(k) and the reciprocal pipeline
decision     dfe_loop      pass constants, the two-cycle recursion, soft store, wrap
demapper     demap         soft map, LLRs and reliability sum
sample in    smp_in        port counting, FIFO, writer
channel in   chn_in        channel memory writes, noise variance
LLR out      llr_out       buffer reads, packing, tag and last
sequencer    seq           phase schedule, descriptors, memory port muxes
registers    apb_regs      APB3 register file on pclk
crossings    cfg_sync      configuration and status transfer
wrappers     sram_256x32,  clk_gate, sync_2ff, rst_sync
===========  ============  ==============================================================

The loop's recursion is the critical path. Symbol n takes two cycles. In the
first, ``z(n-1)`` is saturated and soft mapped, and ``s(n-1)`` is registered
in Booth-recoded form. In the second, the nearest-tap product
``b(1) s(n-1)`` is subtracted from the partial sum of the other taps, which
was formed one cycle ahead, and ``z(n)`` is registered. The soft map stage
keeps at least 1.5 ns of slack at the slow corner for the ECO's gate.

FB_TAPS, the feedback tap count, is 4, the planned count. The accepted range
is 3 to 5, and it moves only the decision loop's size, not the schedule. A tap
costs about 1,000 cells, about 1% of the synthesized count, so three taps would
not bring the design near the size estimate either (see Size below). We keep
four.

Clocks and resets
=================

=========  ==========  =========================================================
clock      period      use
=========  ==========  =========================================================
clk_core   12.5 ns     everything except the register file
pclk       20 ns       register file and the pclk side of the crossings
=========  ==========  =========================================================

In scan shift both clocks run at 40 ns with ``scan_en`` high. The two clocks
are asynchronous in every mode. The transform engine, the coefficient unit
and the decision loop each have their own ``clk_gate`` (an ``sdlclkp`` whose
scan enable is ``scan_en``), enabled while the unit has work. The macros are
clocked ungated and idled by their chip selects.

Configuration crosses to the core as a snapshot under a toggle handshake.
While no transfer is open, the pclk side loads a sample of the registers,
copies it into the hold register two edges later and toggles its request.
The core side captures the hold register two ``clk_core`` edges after it
sees the request toggle, and answers with its own toggle. Status crosses
back the same way against ``rst_core_n``. Only ``sync_2ff`` cells receive a
signal from the other clock.

``presetn`` clears neither the sample nor the hold register, so a pclk reset
during a transfer cannot mix old and default bits in what the core captures.
The reset's assertion can still fall in the setup window of a load edge and
leave the sample a mixture, so the copy is made only if a flop that samples
the reset saw none at the edge between, which gives that flop a full cycle
to settle. The same flop clears the request, at an edge at which no copy is
made, so the toggle that the reset forces carries the last whole snapshot
and the hold register stays put while the core captures it.

Because the request is cleared only at the second ``pclk`` edge after
``presetn`` asserts, a core that leaves reset in that time could still see
the request of the last transfer and take the old snapshot. So until the
core holds a snapshot, it captures only while its own copy of ``presetn``,
a ``sync_2ff`` that ``rst_core_n`` holds low, shows the pclk side out of
reset. After the release the request has been cleared, and the core waits
for the next transfer. The status direction needs no such copy. The pclk
side first samples the status request at the third ``pclk`` edge after
``presetn`` is released, at least 40 ns after the release, and the core
clears it by its second edge after ``rst_core_n`` asserts, within 25 ns.

Each reset asserts asynchronously and releases through its own ``rst_sync``.
In ``test_mode`` the synchronizers are bypassed.

==========  ==============  =================================================================
reset       minimum length  effect when asserted alone
==========  ==============  =================================================================
rst_core_n  4 clk_core      clears the datapath, the streams, the descriptors, the channel
                            memory's state and the core side of both crossings. Every ready
                            and valid output is low until the core has received its first
                            configuration snapshot after the release. Registers keep their
                            values.
presetn     4 pclk          returns the registers to their defaults. An open transfer ends
                            with the data presented before the reset, and the defaults reach
                            the core with the next transfer, so bursts that start after it
                            use them.
==========  ==============  =================================================================

Four cycles cover the two synchronizer stages and the handshake's own flops.
Data registers without a reset are qualified by a reset valid bit.

Size
====

The requirements estimate the block at about 39,000 cells, and the size check
holds synthesis to 1.5 times that, 58,500 cells. The design misses it.
Synthesis of the RTL with the flow's delay-oriented mapping gives 83,206
cells (run 027, before scan, buffering and the clock tree), 2.13 times the
estimate, and the ECO revision's RTL 84,258:

=============  ======  =====  ==========
unit           cells   flops  area (µm²)
=============  ======  =====  ==========
u_xform        37,471  1,627  202,987
u_dfe_loop     22,990  949    122,272
u_coef         18,160  1,035  98,384
u_seq          1,346   124    9,615
u_smp_in       1,227   314    13,913
others         2,012   414    18,941
total          83,206  4,463  466,112
=============  ======  =====  ==========

Most of the count is the arithmetic that the schedule needs at 80 MHz: the
butterfly's four complex multipliers, the coefficient unit's reciprocal and
the loop's tap products, each as carry-save trees. The design is neither cut
nor padded to meet a count, and the miss is listed with sign-off's open
items. Placement, repair buffers,
antenna diodes and the clock tree bring the final database to about 98,000
cells (run 022).

Floorplan
=========

The macros stand in three columns of three rows, as the data flow places
them. Column A holds ``u_bank0``, ``u_bank1`` and ``u_ffc`` from south to
north, column B ``u_bank2``, ``u_bank3`` and ``u_chan``, and column C
``u_llr0``, ``u_llr1`` and ``u_soft``. The transform engine sits in the
logic column between A and B at the height of the middle channel, where all
four banks' read ports face. The decision loop, the demapper and the LLR
output sit between B and C, near ``u_soft``, the LLR buffers and the LLR
pins, with the registers, crossings and sequencer at its north end.

The RTL is frozen (see RTL freeze below), and the outline is derived from
the routed standard-cell area of the first full pass (run 007): 0.6489 mm²
of cells and taps, fill and decap excluded. Utilization is that area over
the core area outside the macros, and the target is 46%:

===========================  =====================================  ==============
item                         derivation                             value
===========================  =====================================  ==============
core area outside the SRAMs  0.6489 mm² / 0.46                      1.4106 mm²
SRAM area                    9 × 479.78 × 397.5 µm                  1.7164 mm²
core area                    sum of the two                         3.1270 mm²
core size                    die of 1.4:1 with margins of 10.12 µm  2,097.60 ×
                             (sides) and 10.88 µm (top and          1,490.56 µm
                             bottom), rounded to 4,560 sites and
                             548 rows
die                          core plus margins                      2,117.84 ×
                                                                    1,512.32 µm
die area                                                            3,202,852 µm²
die ratio                                                           1.400:1
utilization at that core     0.6489 / (3.1266 − 1.7164)             46.0%
===========================  =====================================  ==============

The flow's floorplan script places the macros and pins by query and is the
reference for the exact figures. The routed design is held to 46% ± 2
points.

RTL freeze
==========

The RTL is frozen from the commit that introduced this section. It follows
the full pass of run 007, whose sign-off asked for two changes. The rtl check
compared merged memory words, because synthesis had packed the unpacked
register arrays of the reciprocal and of the decision loop's taps into wide
words under other names, so both arrays are now packed. The decision loop now
keeps only the latest bank word and the real part of g0 instead of a word for
each bank, which takes about 96 read-data nets out of the channel between
the SRAM rows 1 and 2. Any later RTL change needs a reason from a report, a
review or a failing test, recorded in runs/.

ECO design-in
=============

The functional ECO that follows netlist freeze feeds back a symbol as zero
when its largest LLR magnitude is below a 6-bit threshold, in the live
recursion and in the soft-decision store. The base revision reserves the
THRESHOLD register and carries no threshold logic. The ECO revision is kept
as patches to the frozen RTL, model and testbench in ``eco/``, which the
build applies to a copy of the sources.

Rule
----

In every pass, once ``z(n)`` is formed, the decision loop finds the largest
magnitude among the symbol's LLRs as defined above (``L_I`` and ``L_Q`` for
QPSK, ``L0`` and ``L1`` of both axes for 16QAM), with the pass's ``gq`` and
``gq5``, so pass 2 uses pass 1's gain. Only the last pass writes its LLRs,
but both passes apply the rule. When that magnitude is below the threshold
``T`` (THRESHOLD, 0 to 63), ``s(n)`` is replaced by zero on both axes:

* in the feedback of the later symbols of the pass,
* in ``u_soft``, so that pass 2's wrap reads the zero,
* in the reliability sum, so that a zeroed symbol adds nothing to ``rho``.

The LLRs themselves are not changed. Because every LLR is at least zero in
magnitude, ``T = 0`` zeroes nothing and leaves every output exactly as in
the base revision. The LLRs saturate at 31, so ``T`` of 32 or more zeroes
every symbol, pass 1 then gives ``rho = 0``, and pass 2 runs without feedback.

Note that in 16QAM the rule zeroes symbols near the inner points first. Per
axis, ``L0`` grows with ``|z|`` and ``L1`` falls towards ``|z| = 64``, so the
larger of the two is smallest at the inner level ``|z| = 32``, where both are
about ``gq5``. With ``gq5 = 8`` and ``T = 10``, a clean inner symbol
``z = (32, 32)`` has LLRs (8, 8, 8, 8) and is zeroed, while ``z = (16, 0)``,
half-way to a decision boundary, has (4, 12, 0, 16) and is kept. The zeroed
set of an axis is a band of ``|z|``, not everything below one bound.

Bound
-----

The LLRs are formed too late for the recursion, so the loop compares ``z``
against a bound computed once a pass. Let ``g`` be the LLR gain (``gq`` for
QPSK, ``gq5`` for 16QAM) and ``1 ≤ T ≤ 31``. Because ``rs`` rounds halves up,
a positive LLR reaches ``T`` when its product reaches ``32T - 16`` (in the
units of ``v12 · gq`` and of ``t0 · gq5 / 4``), and a negative one reaches
``-T`` only at ``32T - 15``. With

::

    q = floor(16 (2T - 1) / g),   e = 1 if the division leaves a remainder, else 0

an axis is kept by its sign LLR (L, or L0 while ``|z| ≤ 64``) when
``z ≥ q + e`` or ``z ≤ -(q + 1)``. Beyond 64 the 16QAM sign LLR rises twice
as fast, and a bound ``c`` on that scale becomes ``32 + ceil(c / 2)``. The 16QAM level LLR
``L1`` keeps ``|z| ≤ 64 - q - e``, which is empty when that is negative. A
symbol is zeroed when neither axis is kept.

The loop compares a key instead of ``z``, which folds the two signs into one
bound: ``key = 2z`` for ``z ≥ 0`` and ``2|z| - 1`` for ``z < 0``, which is the
soft map's one's-complement magnitude with the sign bit below it. An axis is
kept when ``key ≥ H`` or ``key < Lk``, with

==========================  ===============================  =================================
case                        H                                Lk
==========================  ===============================  =================================
T = 0                       0, so every symbol is kept       0
T ≥ 32, or g = 0 and T ≥ 1  none, every symbol is zeroed     none
QPSK                        2q + e                           0
16QAM, q < 64               2q + e                           2 (64 - q - e) + 1
16QAM, q ≥ 64               64 + (q OR e)                    1 if q = 64 and e = 0, else 0
==========================  ===============================  =================================

``q`` is at most 976 (QPSK, ``gq = 1``, ``T = 31``), so ``H`` needs 11 bits
and ``Lk`` 7. For example, QPSK at ``gq = 16`` and ``T = 4`` gives ``q = 7``,
``e = 0`` and ``H = 14``: ``z = 7`` (key 14, L = 4) is kept and ``z = -7``
(key 13, L = -3) is zeroed. In the 16QAM example above, ``q = 38``, ``e = 0``,
``H = 76`` and ``Lk = 53``, so both axes of ``(32, 32)`` (key 64) fall in the
band, and ``(16, 0)`` is kept.

The bound needs ``z`` beyond the soft map's 8 bits, since ``H`` reaches
1,952 (QPSK, ``gq = 1``, ``T = 31``, so ``q = 976`` and ``e = 0``). Above 12 bits every LLR of the axis is 31, so the compare gives the
same result on ``z`` before or after its 12-bit saturation, and the RTL
compares the loop's 14-bit sum. The reference model holds both forms, and
its test proves them equal for every ``T`` from 0 to 63, every gain (``gq``
0 to 255, ``gq5`` 0 to 63) and every 14-bit ``z``, in both modulations.

Schedule
--------

The sequential divider of the pass constants computes ``q`` and ``e`` after
``gq``. In the tick that follows the multiplier's ``205 gq`` product
(``SYMBOL0 - 4``), the divider is loaded with that product's bits [15:10] as
``gq5`` (``gq`` for QPSK), with no wait for the ``gq5`` register, a remainder
of zero and the dividend ``4 (2T - 1)``. Its 8-bit dividend register is
enough because ``16 (2T - 1)`` has four zero bits at the bottom, which the
last two steps shift in. After five steps the quotient register holds ``q``,
and ``e`` is the test for a nonzero remainder. The remainder is below the
gain, so only its low 8 bits are tested. The divider then idles until the
next pass loads it, so ``q`` and ``e`` stay put while the symbols run.

===================================  ===========================  ===============
event                                tick                         FB_TAPS = 4
===================================  ===========================  ===============
``gq`` registered (pass 1 only)      21                           21
``205 gq`` at the product adder      SYMBOL0 - 4                  28
divider loaded for the bound         SYMBOL0 - 4                  28
five divider steps                   SYMBOL0 - 3 to SYMBOL0 + 1   29 to 33
16QAM range flags registered         SYMBOL0 + 1                  33
wrap decisions mapped                SYMBOL0 - 6 to SYMBOL0 + 1   26 to 33
first soft map, of ``z(0)``          SYMBOL0 + 2                  34
===================================  ===========================  ===============

The bound is valid from tick ``SYMBOL0 + 2``, which is the A cycle in which
``z(0)`` is mapped, in both passes. Pass 2 computes the same bound again,
because it keeps pass 1's ``gq``. A bound one tick late would judge ``z(0)``
of pass 1 by the previous block's bound, which changes that block's
reliability. Note that ``H`` and ``Lk`` have no registers of their own.
They are logic on the divider's registers, the block's ``T`` and two flags,
so the path from the divider through the compares into the decision
registers is a one-cycle path in tick ``SYMBOL0 + 2``. The flags say
whether a 16QAM quotient is below 64 or not. They are registered with the
fifth step, from the quotient bits that it moves up to bits 9 to 6, which
keeps the modulation register and its many loads off the compare path.

The RTL forms the table as follows. ``key ≥ H`` is one 11-bit compare
against ``2q + e``, or against ``64 + (q OR e)`` once the 16QAM quotient
reaches 64. ``key < Lk`` is one 7-bit compare against ``2m + 1``, with
``m = (NOT q) + 1 - e`` on 6 bits, and applies only in 16QAM below 64. Two
cases of the table reduce to cheaper tests:

* A zero gain divides to 1,023, and no real quotient passes 976, so the
  all-zero flag tests bits 9 to 5 of ``q``.
* The 16QAM case ``q = 64`` with ``e = 0`` cannot occur, because
  ``16 (2T - 1)`` has exactly four factors of two and so is never 64 times
  a gain. The band has no term for it.

``T = 0`` and the all-zero case act on the gate, not on ``H``. The model's
test builds this form bit for bit, from the five-step division to the two
compares, and proves it equal to the LLR form over the same sweep as above.

Gate
----

The demapper compares both axes' keys against ``H`` and ``Lk`` in parallel
with the soft map. Outside the wrap ticks, a symbol that neither axis keeps
(``zeroed``) forces the select of the wrap multiplexer ahead of the decision
registers, and the wrap word is zero outside the wrap ticks
(``second_pass_q`` and the wrap window both enable it). The registers then
load a zero word, so a zeroed symbol gives zero in ``s``, in the nearest
tap's digits, in the far taps' digits, in the stored decision and in the
reliability sum. The wrap decisions of the previous pass, gated when they
were stored, pass unchanged. In the netlist this takes one gate on the
select and one on the wrap word's enable. The LLR path does not see the gate.

Configuration
-------------

THRESHOLD joins CTRL and TAG_BASE in the configuration snapshot, so a burst
takes it with the rest of its configuration at its ``smp_start``. The core
captures the threshold with the base's own fields into ``threshold_captured``
and hands it on to its copy ``cfg_threshold`` one cycle later. So one cycle
after a start the core copy still holds the value that passes, modulation
and tag took at that start. The copy is not read from the hold register a
second time, because after a core reset the core can capture twice in
consecutive cycles, and the pclk side can take the short acknowledge pulse
as an answer and commit a new snapshot soon after.

Each of the sequencer's four descriptor slots keeps a 6-bit threshold. A
slot is written one cycle after its allocation, into the slot that the
sequencer calls ``open_ptr`` (``alloc_ptr - 1``), so no new load is placed
on ``smp_start``. The first block of a burst is the one that finds
``burst_gen`` changed since the previous slot write, which a 2-bit copy
(``burst_seen``) records. That block takes the core copy, and every later
block of the burst the threshold kept from it. The decision loop reads the
slot of its running block, so a new burst never changes the threshold of a
block in flight. The sample input is not changed.

========================  ==========  ====  ========  ============
register                  unit        bits  clock     reset
========================  ==========  ====  ========  ============
``cfg_threshold``         u_apb_regs  6     pclk      presetn
``config_sample[15:10]``  u_cfg_sync  6     pclk      none
``config_hold[15:10]``    u_cfg_sync  6     pclk      none
``threshold_captured``    u_cfg_sync  6     clk_core  none
``capture_late``          u_cfg_sync  1     clk_core  none
``cfg_threshold``         u_cfg_sync  6     clk_core  none
``bound_wide``            u_demap     1     dfe_clk   none
``bound_band``            u_demap     1     dfe_clk   none
``alloc_late``            u_seq       1     clk_core  none
``burst_seen``            u_seq       2     clk_core  rst_core_n
``burst_threshold``       u_seq       6     clk_core  none
``threshold[0..3]``       u_seq       24    clk_core  none
========================  ==========  ====  ========  ============

The copies without a reset are written before they are read (``cfg_valid``,
and the slot write that follows every allocation), and so are the range
flags (tick ``SYMBOL0 + 1`` of every pass). ``burst_seen`` takes
``rst_core_n``, because after a core reset it could equal ``burst_gen`` by
chance and the first burst would keep a stale threshold.

For example, a three-block burst starts at ``T = 0`` in cycle 100, and a
snapshot carrying a THRESHOLD write of 20 reaches the base's fields in cycle
101. The late core copy changes only in cycle 102, so the first slot, written
in cycle 101, holds 0 as passes, modulation and tag hold the old snapshot.
The kept threshold in ``u_seq`` takes 0 with it, and blocks 1 and 2 take 0
from it, which is review case E3. When a one-sample block is followed by a
start in the next cycle, the two slot writes fall in consecutive cycles in
allocation order, and the second one sees the new ``burst_gen``.

Size and timing
---------------

The ECO's limit is 400 cells, and sign-off's ``eco_cells`` goal counts
every base cell that the stage touches: cells added, base cells removed,
moved and resized. The patch itself is only the first part of that count,
because the layout stage then buffers, moves and resizes cells round it
(run 022 counted 1,149 for a patch of 462). We therefore aim at a patch of
about 250 cells, which leaves about 150 for the repair. That share is a
plan, not a measured need, and run 022's repair alone changed about 700.

The patch adds 319 cells (66 of them flops) to the synthesized base and
removes 7 (``make eco-patch``, run 027's synthesis). So it counts 326 of the
400 before the layout stage runs, which leaves 74 for the repair, against
the 150 of the aim. Of those, 12 flops carry the threshold through the
crossing's sample and commit and hand it on a cycle after its capture (see
Configuration above). The form does not come under 300 cells with both
slack estimates positive. Without the two range flags it counted 290 and
297 in run 026, but its unsized estimate is negative (below).

=========================  =====  =====  =======
unit                       added  flops  removed
=========================  =====  =====  =======
u_apb_regs                 21     6      0
u_cfg_sync                 25     25     0
u_seq                      59     33     0
u_dfe_loop                 54     0      1
u_dfe_loop/u_divider       0      0      3
u_dfe_loop/u_demap         160    2      3
total                      319    66     7
=========================  =====  =====  =======

The compare cone (the bound terms, both axes' compares and ``zeroed``) is
mapped for delay, because it lies on the soft map path, and every other
unit for fewest cells. The slot read is six 4:1 multiplexer cells, which
the mapper would build from three 2:1 cells each.

We read the soft map stage's 80 endpoints with OpenSTA at ss_100C_1v60 on
the patch applied to the synthesized base, with the functional constraints
and no wires (``make eco-estimate``, run 026). The worst path runs from
the divider's remainder register through the test for a nonzero remainder,
``H``, the compare and the gate to the wrap select (without the range flags
it ran from ``qam16_q``). It was read twice: as patched, and after the patch's
own cells were sized up as the layout stage does first, with every base
cell held. The estimate subtracts the loss against the base (6.281 ns in
the same analysis) from the base's routed 2.49 ns. The table also gives the
form that run 024 proposed, which compared each axis three times against
``Lk``, tested all ten quotient bits for a zero gain and read the slots
through 2:1 cells.

==================================  =====  ==========  ========  ==========
form and mapping                    added  eco_cells   unsized   sized
==================================  =====  ==========  ========  ==========
release's patch (run 022)           462    465         --        --
proposed form, fewest cells         326    333         2.892 ns  4.046 ns
proposed form, delay on demapper    402    409         2.656 ns  not read
no range flags, fewest cells        269    276         2.362 ns  3.555 ns
no range flags, delay on the cone   290    297         3.572 ns  5.086 ns
this form, delay on the cone        308    315         4.211 ns  5.655 ns
==================================  =====  ==========  ========  ==========

The ``eco_cells`` column counts the patch alone (added and removed), and
the table's figures are those of run 026, before the crossing's sample and
commit and the threshold's capture added 11 cells. The form in ``eco/`` is
the last row. Its estimate is about +0.4 ns unsized and
about +1.9 ns sized, where the same logic without the range flags gives
about -0.2 ns and +1.3 ns. We took the 18 cells of the flags for that
margin, because a path that misses setup costs the repair far more cells.
Other mappers of the cone moved along the same line: ABC's ``&nf`` gave 284
cells at -0.18 ns unsized, and ``&dch`` with ``&nf`` 270 cells at
-0.35 ns. All these figures are estimates on a netlist without wires. Run
022 read 0.087 ns routed for a patch estimated at 2.1 ns, so none of them
predicts the routed slack.

Some savings were looked for and not found. The compares cannot be shared
between the axes, because both axes are judged in the same A cycle and
their larger key would itself need a compare. Signs already share one
compare through the key, and the passes use one compare each by nature.
The slots cannot carry fewer than 6 bits, because ``T`` has 33 distinct
behaviours (0, 1 to 31, and 32 or more). No existing field is free: passes,
modulation, tag and generation are all in use, and the spare SRAM bits lie
in ``u_chan``, which the next burst may overwrite before the block's D, and
in ``u_llr0`` and ``u_llr1``, which D itself writes. Two slots chosen by
parity are not enough either, because a block's next-but-one successor can
be allocated while the block is still in its last D. The read-back of
THRESHOLD takes one cell a bit, whatever decode it uses.

Verification
------------

The ECO revision's testbench plays every run of the base testbench at
``T = 0`` against the base vectors, and then, in the runs named below, the
ECO's own vectors, which the patched model writes with a threshold for each
burst. Its threshold case runs two-pass QPSK and 16QAM bursts at thresholds
that zero some symbols of every block but not all, a two-pass QPSK burst at
32 and a 16QAM burst at 63 that zero every symbol, and one-pass bursts at 0
and 40 after them. The model test checks that in those blocks some
decisions zeroed in the wrap and in the reliability sum move pass 2's LLRs,
and that some 16QAM symbols are kept only by the lower compare.

==============  ==================================================================
run             ECO phase after the base run
==============  ==================================================================
qpsk            threshold case back to back, with a burst of a new threshold
                starting before the last LLR of the burst ahead, STATUS at the end
mixed           threshold case with ``llr_ready`` low across each threshold change
stalls          threshold case under the run's random gaps
channels        each burst of the threshold case alone with STATUS after it, then
                a three-block burst at 0 whose next burst's THRESHOLD write of 20
                lands during its block 0
errors          THRESHOLD read-back of bits [5:0]
core_reset      ``rst_core_n`` at 24 offsets after a THRESHOLD write, the next
                burst must use the new value
apb_reset       ``presetn`` at 16 offsets after a THRESHOLD write, the burst that
                starts under it runs with the old or the new value whole, and the
                default reaches the next burst
==============  ==================================================================

Because the bound is logic on the divider's registers, ``make
eco-bound-checks`` runs every bench run with a check bound into the decision
loop that the bound terms stay put from the A cycle of ``z(0)`` to the end
of the pass. A divider load forced into the symbols must fail it.
