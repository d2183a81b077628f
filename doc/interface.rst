====================
ifdfe interface
====================

This is what a user of ``ifdfe`` sees at its ports and registers. The block
takes bursts of received samples and their channel response, and returns
four 6-bit LLRs a beat. All three streams use valid/ready on ``clk_core``: a
beat moves on a rising edge at which both valid and ready are high. Data is
two's complement, with I in bits [11:0] and Q in bits [23:12].

Ports
=====

==============  ====  =====  ========  ================================================
port            dir   width  clock     use
==============  ====  =====  ========  ================================================
clk_core        in    1                core clock, 80 MHz
rst_core_n      in    1                core reset, asserted low
pclk            in    1                APB clock, 50 MHz, asynchronous to clk_core
presetn         in    1                APB reset, asserted low
smp_data        in    24     clk_core  received sample
smp_start       in    1      clk_core  first sample of a burst
smp_last        in    1      clk_core  final sample of a burst
smp_valid       in    1      clk_core
smp_ready       out   1      clk_core
chn_data        in    24     clk_core  channel response H(k), tones in order
chn_noise       in    16     clk_core  noise variance, taken with tone 0
chn_valid       in    1      clk_core
chn_ready       out   1      clk_core
llr_data        out   24     clk_core  four 6-bit LLRs
llr_last        out   1      clk_core  final beat of a burst
llr_tag         out   8      clk_core  burst tag
llr_valid       out   1      clk_core
llr_ready       in    1      clk_core
apb_paddr       in    12     pclk      byte address, bits [1:0] ignored
apb_psel        in    1      pclk
apb_penable     in    1      pclk
apb_pwrite      in    1      pclk
apb_pwdata      in    32     pclk
apb_prdata      out   32     pclk
apb_pready      out   1      pclk      low while the register file is in reset
apb_pslverr     out   1      pclk
scan_en         in    1                scan shift enable
test_mode       in    1                scan test mode, bypasses the reset synchronizers
scan_in         in    9                chains 0 to 7 on clk_core, chain 8 on pclk
scan_out        out   9                low while scan_en is low
==============  ====  =====  ========  ================================================

In functional use ``scan_en`` and ``test_mode`` are held low.

The south edge carries the streams in the front end's order, from west to
east: ``smp_data[0]`` to ``[23]``, ``smp_start``, ``smp_last``,
``smp_valid``, ``smp_ready``, then ``chn_data[0]`` to ``[23]``,
``chn_noise[0]`` to ``[15]``, ``chn_valid``, ``chn_ready``, then
``llr_data[0]`` to ``[23]``, ``llr_last``, ``llr_tag[0]`` to ``[7]``,
``llr_valid``, ``llr_ready``. The north edge carries the clocks, resets, APB
and scan ports.

Samples
=======

A burst is a whole number of 256-sample blocks. Its first sample carries
``smp_start`` and its final sample ``smp_last``. Each block is equalized on
its own, and its LLRs leave in the order in which the blocks came in.

A sample is accepted when ``smp_valid`` and ``smp_ready`` are high together.
``smp_ready`` is low:

* while ``rst_core_n`` is asserted, and after its release until the first
  configuration snapshot has reached the core,
* in every cycle in which the input FIFO holds its eight samples,
* while four blocks are live (a block is live from its first sample until its
  last LLR has left), so a fourth block stops after its first sample until
  the oldest block has drained,
* in every cycle in which the open block holds 255 samples while an earlier
  block has not yet started the decision phase of its last pass.

The last rule keeps the latency from a block's last sample to its last LLR
under 4,096 cycles when samples come faster than the symbol rate. With
``llr_ready`` high it shows at the ports, because a block's first LLR leaves
a fixed number of cycles after its last decision phase starts. A block's
256th sample is then accepted no sooner than 42 cycles (16QAM) or 44 cycles
(QPSK) before the first LLR beat of the block ahead of it, counted between
the ``clk_core`` edges of the two transfers and taking the modulation of the
block ahead. When nothing else holds the sample, it is accepted exactly then.
The FIFO is not visible at the ports, so its rule is checked with assertions
bound into the RTL.

Each accepted sample is handled as follows.

==========================================  =====================================================
case                                        outcome
==========================================  =====================================================
``smp_start`` high                          opens a new burst, which takes the configuration and
                                            the next tag at this cycle. The sample is the burst's
                                            sample 0.
``smp_start`` low, no burst open            dropped, counted in ``ERRORS.UNOPENED``
256th sample of a block, ``smp_last`` low   closes the block. The burst stays open.
``smp_last`` high                           closes the block and the burst. The block is marked
                                            last.
``smp_last`` high before the 256th sample   as above, and the rest of the block is filled with
                                            zero samples. Counted in ``ERRORS.SHORT``.
``smp_start`` high while a block of an      the open block is filled with zeros and closed as the
open burst holds 1 to 255 samples           last block of its burst (``ERRORS.SHORT``), then the
                                            new burst opens
``smp_start`` high while a burst is open    the open burst ends without a last block, so its
at a block boundary                         LLRs end without ``llr_last``. Counted in
                                            ``ERRORS.NOLAST``.
==========================================  =====================================================

A sample with both ``smp_start`` and ``smp_last`` is a one-sample burst: one
block, zero filled, marked last and counted in ``ERRORS.SHORT``.

Channel
=======

Each burst needs its channel response, 256 beats for tones 0 to 255 in
order. ``chn_noise`` is taken with the tone-0 beat and ignored on the others.
Channel loads pair with bursts in order: the first load after a core reset
belongs to the first burst after it, and so on.

``chn_ready`` is low only while ``rst_core_n`` is asserted, until the first
configuration snapshot has reached the core, and while the channel memory
holds a channel that is still needed. A channel is needed until its burst has
closed and the burst's last block has finished its last use of it. A burst's
blocks wait for its channel, while its samples are still accepted up to the
free incoming region and the FIFO. A load that arrives while the previous
burst is still in process therefore waits with ``chn_ready`` low. The front
end must drive the two streams independently: a burst's samples may wait for
its channel, and a channel for the start that closes the previous burst.

The channel stream has no tone marker, so after a core reset the next beat is
taken as tone 0. The front end must restart its streams with
``rst_core_n``.

LLRs
====

For 16QAM each beat carries one symbol: from bit 0 up in 6-bit fields, the
sign and inner-or-outer LLRs of I, then the same for Q. For QPSK each beat
carries two symbols: the I and Q LLRs of the even symbol in bits [11:0] and of
the odd symbol in bits [23:12]. A block is 256 beats of 16QAM or 128 of QPSK.
A positive LLR favours bit 0, and the unit is half a nat.

``llr_tag`` gives the burst's tag on every beat. ``llr_last`` is high on the
final beat of a block that closed its burst. Once ``llr_valid`` is high, the
beat and its sidebands hold until they are taken. With ``llr_ready`` held low
the block waits; up to two blocks wait in the LLR buffers, and the equalizer
then stops before the decision phase of the next block. Nothing is lost.

Registers
=========

The registers are on ``pclk``. Every access takes two cycles with no wait
state. ``apb_pready`` is low only while the register file is held in reset and for
one cycle after, which ends at the third ``pclk`` edge after ``presetn`` is
released, so an access in that time waits and is not lost.

=======  ==========  ======  ==========  ===============================================================
offset   name        access  reset       fields
=======  ==========  ======  ==========  ===============================================================
0x000    ID          RO      0x46440001  block identifier and revision
0x004    CTRL        RW      0x1         [0] TWO_PASS (1: two passes), [1] QAM16 (1: 16QAM, 0: QPSK)
0x008    TAG_BASE    RW      0x0         [7:0] tag of the first burst after a core reset
0x00C    THRESHOLD   RO      0x0         reserved, reads zero, writes are ignored without an error (base
                                         revision, see ECO revision below)
0x010    STATUS      RO      0x0         [15:0] BLOCKS, [23:16] RHO
0x014    ERRORS      RO      0x0         [7:0] SHORT, [15:8] UNOPENED, [23:16] NOLAST
=======  ==========  ======  ==========  ===============================================================

Bits that the table does not name read zero, and writes to them are ignored.

``BLOCKS`` counts blocks whose last LLR has left, and wraps. ``RHO`` is the
mean reliability rho of the decision loop in the specification, in 1/256 and
at most 255, from the most recent decision phase to end, so between the two
passes of a block it shows pass 1's figure. A block's last decision phase ends
before its last LLR leaves, a few cycles before with ``llr_ready`` high, and
the next decision phase ends at least 1,600 ``clk_core`` cycles after it.
With ``llr_ready`` high through a block's last pass, a STATUS read that
completes 32 to 1,600 cycles after the block's last LLR therefore returns the
block's last-pass RHO, with the block counted in BLOCKS. Once the streams are
idle, RHO keeps the last block's figure. The counters of ``ERRORS`` count
the cases of the sample table and saturate at 255. A core reset clears
``STATUS`` and ``ERRORS``. Reads that complete 32 or more ``clk_core`` cycles
after the release of ``rst_core_n`` show the cleared counts, and earlier reads
may show the counts from before the reset. A write to ID, STATUS or ERRORS, and any access to
an offset above 0x014, completes with ``apb_pslverr`` high and changes
nothing. Such reads return zero.

Configuration and status timing
-------------------------------

CTRL and TAG_BASE reach the core as one snapshot, so a burst sees either all
of an old configuration or all of a new one, never a mixture. A write reaches
every burst whose ``smp_start`` is accepted 32 or more ``clk_core`` cycles
after the write's access phase. A burst that starts sooner may get the old or
the new configuration, whole. Blocks already in flight keep the configuration
of their own burst.

STATUS and ERRORS are copied from the core the same way, so a read shows the
core's state of at most 32 ``clk_core`` cycles before the read completes.

Resets
======

``rst_core_n`` and ``presetn`` each assert asynchronously and must be held
for at least 4 cycles of their own clock. Their release is synchronized
inside.

A core reset alone ends every stream at once. All ready and valid outputs
fall at the assertion, without waiting for a clock edge, every block in flight is
dropped, and the tag counter restarts from ``TAG_BASE``. The registers keep
their values. After the release, ready outputs rise once the core has
received a configuration snapshot, which takes up to 16 ``clk_core`` cycles.
An access in the first cycle after the release is therefore not accepted.

An APB reset alone returns the registers to their defaults and leaves the
streams running. A transfer between the clocks that it interrupts completes
with the data presented before the reset, and the defaults reach the core
with the next transfer, so bursts whose ``smp_start`` is accepted 32 or more
``clk_core`` cycles after the release use them. While
``presetn`` is held asserted the core keeps its last snapshot, but after a
core reset it accepts no stream beats until ``presetn`` is released. Its
ready outputs then rise within 16 ``clk_core`` cycles after the seventh
``pclk`` edge that follows the release of ``presetn``.

With the core out of reset, STATUS and ERRORS read zero in every access that
completes at or before the sixth rising ``pclk`` edge after the release of
``presetn``, and the core's counts in every access that completes at the
seventh edge or later. The register file leaves reset at the second edge, the
status request that the core has pending passes the two synchronizer stages
at the third and fourth, and the registers take the core's snapshot at the
fifth. A read returns what the registers held at the end of its setup phase,
one edge before it completes. The core raises that request within seven
``clk_core`` cycles of the assertion, before the first synchronizer stage can
sample it at the third edge after the release, so the bound holds for any
phase between the clocks. The counts are those of a snapshot that the core
took while ``presetn`` was asserted, or in the status transfer that was open
when it was asserted.

After a reset of both domains no burst takes a configuration from before the
reset, and the counts are cleared, so both registers read zero until blocks
run again.

Requests that meet
==================

==================================================  ==============================================
case                                                outcome
==================================================  ==============================================
APB write to CTRL or TAG_BASE while a burst starts  the burst gets the old or the new
                                                    configuration, whole
APB read of STATUS while the core updates it        the read returns one consistent snapshot
channel load while a burst is in process            waits with ``chn_ready`` low until the
                                                    burst's blocks are done with the channel
``smp_start`` or ``smp_last`` off a block boundary  the block is zero filled, see the sample table
``llr_ready`` low for a long time                   the equalizer stops before a decision phase,
                                                    then the input stops, no beat is lost
core reset during any transfer                      the transfer is abandoned at the port, see
                                                    Resets
APB reset during a configuration transfer           the core keeps the snapshot presented before
                                                    the reset, whole, with or without a write of
                                                    the last 32 cycles
==================================================  ==============================================

ECO revision
============

The ECO revision, which the next stepping carries, differs from the base
revision only in THRESHOLD. Everything else in this document holds for both.

=======  ==========  ======  =======  ==========================================================
offset   name        access  reset    fields
=======  ==========  ======  =======  ==========================================================
0x00C    THRESHOLD   RW      0x0      [5:0] T, the LLR threshold of feedback. Bits [31:6] read
                                      zero, and writes to them are ignored.
=======  ==========  ======  =======  ==========================================================

A symbol whose largest LLR magnitude is below ``T`` is fed back as zero in
the decision loop: in the feedback of later symbols, in the decisions kept
for pass 2, and in the mean reliability that STATUS.RHO shows. The LLRs of
the symbol itself are unchanged. The LLR stream changes only through the
feedback, in later symbols and in pass 2, and a one-pass block changes only
its RHO. With ``T = 0`` the ECO revision behaves exactly as the base
revision. Because LLRs saturate at 31, ``T`` of 32 or more zeroes every
symbol, so a block's RHO reads 0 and its second pass runs without feedback.
The specification gives the exact rule.

ID reads 0x46440001 in both revisions. Software tells them apart by writing
a nonzero THRESHOLD and reading it back.

THRESHOLD travels in the configuration snapshot with CTRL and TAG_BASE, and
the timing rules of that snapshot hold for it: a write reaches every burst
whose ``smp_start`` is accepted 32 or more ``clk_core`` cycles after the
write's access phase, a burst that starts sooner gets the old or the new
configuration whole, and every block of a burst uses the threshold that the
burst took at its start.

=====================================================  ==========================================
case                                                   outcome
=====================================================  ==========================================
THRESHOLD write while a burst starts                   the burst gets the old or the new
                                                       threshold, whole, with the rest of its
                                                       configuration
THRESHOLD write while a burst's blocks come in         the burst's later blocks keep the
                                                       threshold of its start
APB reset during a THRESHOLD transfer                  a burst that starts during the reset gets
                                                       the old or the new threshold, whole. The
                                                       default 0 reaches bursts that start 32 or
                                                       more cycles after the release
core reset soon after a THRESHOLD write                the register keeps the value, and bursts
                                                       that start 32 or more cycles after the
                                                       write's access phase use it
=====================================================  ==========================================

Figures
=======

The testbench prints three figures in the sustained workload, in which every
burst runs two passes of 16QAM and samples are offered in every cycle.

=================  ================================================================  =========
figure             definition                                                        limit
=================  ================================================================  =========
block_cycles       mean cycles between successive blocks' last LLRs                  4,096
latency_cycles     longest time from a block's last accepted sample to its last      4,096
                   LLR, with ``llr_ready`` high
decision_cycles    cycles between successive soft decisions in the decision loop,    2
                   measured at the LLR output as cycles per symbol while a block's
                   LLRs stream in its last pass
=================  ================================================================  =========
