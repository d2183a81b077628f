=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added cases R1 to R4, and writing the
specification added S1 to S4. Each row gives the failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Bench
runs are named by their plusargs (``test=workload``), and flow runs by their
record in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 7 30 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - With samples offered every cycle, block N+1's last sample is in long
       before block N is done, and its last LLR leaves about 5,500 cycles
       after that sample.
     - high
     - The 256th sample of a block is accepted only when every earlier block
       has entered its last decision phase.
     - ``test=workload`` (``latency_cycles``), ``test=symrate``
   * - F2
     - Side-edge SRAM pins (``addr0[7:1]``, ``csb0``, ``web0`` west,
       ``addr1[3:1]``, ``csb1`` east) face the core boundary and cannot be
       reached at the first outline.
     - high
     - Routing strips west and east of the outer columns, all four macro
       edges in the pin map.
     - global route on the second trial outline with no overflow (run
       004), and the floorplan check's SRAM pin access item (every
       connected SRAM pin faces open die, its own layer free at the edge),
       seen failing on a moved SRAM and a blocked pin edge. On the frozen
       outline, global route with no overflow and detailed route with no
       violation (run 008).
   * - F3
     - The full-cancellation weight a = rho² makes pass 2 worse than pass 1
       (h = [0.78, 0.62] at 20 dB: 14.1 dB, then 12.7 dB at rho = 0.95),
       because the pre-cursor taps are never cancelled.
     - high
     - a(rho) = rho²/2, which also floors 1 - a at 1/2. Pass 2's analytic
       SINR is then never below pass 1's over the test channels, nor is the
       bit-exact SINR with pass 1's own reliability. With a forced
       reliability, bit-exact pass 2 trails pass 1 by up to 0.1 dB on
       h = [1, 0.9] at 30 dB with QPSK, which stays open.
     - ``model/test_model.py``, ``test=channels``
   * - F4
     - A core reset in the middle of a channel load restarts the tone count,
       so later bursts are equalized with a rotated channel.
     - high
     - The front end restarts its streams with ``rst_core_n``, and the next
       channel beat after a core reset is tone 0.
     - ``test=core_reset``
   * - F5
     - Two bursts in flight share one configuration snapshot, so a burst's
       last block can run with the next burst's passes, modulation and tag.
     - high
     - A descriptor per block, written at the burst's ``smp_start``.
     - ``test=mixed`` with ``llr_ready`` low across the burst boundary
   * - F6
     - A zero noise variance divides by zero at a spectral null, and W grows
       beyond any one 16-bit format.
     - high
     - beta floored at 2^-12 and 1 - a at 1/2, so abs(W) < 46 and the
       products of M fit 16 bits without a shift, with saturation beyond.
       The plan's per-pass shift was dropped, because it cost y up to five
       bits at 30 dB and put pass 2 below pass 1.
     - ``model/test_model.py``, ``test=channels``
   * - F7
     - The logic column between the bank columns is denser than the flow
       routes.
     - high
     - Logic columns sized from their own units at 62% or less, channels
       open to placement outside a band along the macro pin edges.
     - global route with no overflow (run 004), and the floorplan check's
       density per region (every region at or below 62%; L1 52.9% at
       placement), seen failing with 0.1 mm² of cells added to L2. It is an
       average per region, so a hot spot inside one shows only at global
       route. Frozen outline: L1 54.2% at placement, no overflow (run 008).
   * - F8
     - A table addressed by two 6-bit LLRs cannot keep the ECO's 1.5 ns
       reserve in the soft map stage.
     - medium
     - A piecewise-linear soft map per component on z saturated to 8 bits,
       with the LLRs formed beside the loop.
     - ``flow/scripts/soft_map_slack.tcl``: 2.64 ns at placement
       (``runs/soft-map-slack.rst``), 2.41 ns routed with sign-off's
       slow-corner parasitics (``make soft-map-slack``, run 007), 2.34 ns
       on the frozen design (run 008)
   * - F9
     - The block takes the whole 3% drop while its met5 straps belong to the
       top.
     - medium
     - None to the limit, because the block is one flat level. The feed
       points are the met5 straps' ends at the block edge, and the
       integration notes state the drop that the top must hold there.
     - sign-off drop check, fed only at the strap ends of each rail
       (``signoff/power_sources.toml``): 0.51% on VDD and 0.44% on VSS
       (run 007, 56 ends), 0.51% and 0.48% (run 008, 54 ends), so the top
       must hold 2.4% at the strap ends
   * - R1
     - One soft table on LLR-scaled values cannot serve 16QAM: a clean +1 at
       17 dB and a clean +3 at 12 dB give the same scaled value, so pass 2
       feeds back wrong symbols.
     - high
     - The loop runs at a fixed constellation scale (one level is 32 codes),
       and the soft map's slope is chosen once a pass from the bias g(0).
       The LLR gain is applied beside the loop.
     - ``model/test_model.py`` (16QAM soft decisions at two SINRs),
       ``test=workload``
   * - R2
     - Four blocks can be live (two waiting in the LLR buffers, one waiting
       for a buffer, one being received), but the plan's queue holds three.
     - high
     - Four descriptors, and ``smp_ready`` low while all four are in use.
     - ``test=long_stall``
   * - R3
     - The ECO threshold has one copy, so a new burst would change the
       threshold of blocks in flight.
     - medium
     - The ECO carries the threshold in every descriptor, and its cell and
       placement budget counts those flops.
     - not built yet (ECO test plan in the specification)
   * - R4
     - A pclk reset during a configuration transfer clears the presented
       data while the core captures it, so a burst can run with a mixture of
       old and default settings.
     - high
     - The presented snapshot is held in flops that ``presetn`` does not
       clear, loaded only while no transfer is open. Status is held the same
       way against ``rst_core_n``.
     - ``test=both_resets``, ``test=apb_reset``
   * - S1
     - A burst that ends without ``smp_last`` never releases the channel
       memory if the release waits for a block marked last, so the next
       burst deadlocks.
     - high
     - Channel loads and bursts are paired by a two-bit generation count,
       and the channel is released once its burst is closed and its blocks
       are past their last M.
     - ``test=errors``
   * - S2
     - The soft-decision memory is unknown before its first write, and pass
       1 would feed it into the wrap taps.
     - medium
     - The wrap symbols of pass 1 are forced to zero.
     - gate-level simulation from random starts
   * - S3
     - A done pulse from a clock-gated unit stays high when the gate closes
       in the same cycle.
     - medium
     - Each gated unit keeps its gate enabled while its done pulse is high.
     - every bench run
   * - S4
     - With the plan's budgets, the latency after the 256th-sample hold is
       one decision phase plus two passes, about 3,980 cycles, which leaves
       about 100 cycles of margin.
     - medium
     - The phase budgets are fixed in the specification, and the measured
       figure is a goal of every sign-off run.
     - ``test=workload`` (``latency_cycles``)
