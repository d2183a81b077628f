=============
Design review
=============

The plan was reviewed before design work by working concrete cases through
it: areas and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second review of the plan added cases R1 to R4, and writing the
specification added S1 to S4. A review of the ECO design-in added E1 to E4,
worked by hand against the design-in, and the notes E5 to E7. A review of
the smaller patch that the design-in proposes added E8 to E11. Its reviewer
read the requirements, the ECO design-in and what it leans on, and the base
RTL, patch and model where a case was open, and ran nothing but an
exhaustive check of the bound table and its compare logic and a timing
analysis of the form's sketches. A review of the clock tree designed from
the floorplan and of the ECO room added C1 to C9. Its reviewer read the
requirements, the floorplan document's clock tree and ECO room sections,
the scripts that build them and the library tables, and ran only small
scripts (a stand-alone test of ``repair_clock_inverters`` and a
reconstruction of the trunk from the tree stage's log). Each row gives
the failing case, its severity, the fix or the reason for none, and the test
or run that covers it. Bench runs are named by their plusargs
(``test=workload``), and flow runs by their record in ``runs/``. ECO rows
name the runs of the ECO revision's testbench, which plays each base run at
threshold 0 and follows seven of them with an ECO phase, and the tests of
its model (``model/test_eco.py`` in the patched copy).

Each row also names the run in which its tests last passed. The base's bench
runs, coverage and mutants are sign-off checks, and passed in run 022
(``make signoff`` on a clean checkout of adfbd71, release 1.0), as in runs
016 and 018, and again in run 029's base sign-off on the RTL with the reset
mend. The ECO's
bench runs, coverage and mutants passed in the ECO's sign-off of run 022, as
in runs 017 and 019. Model tests,
the bound flow-control checks and the crossing bench are part of ``make
test``, which continuous integration runs on every commit that lands. The
ECO's model tests run with ``make eco-model`` (23 passed on the patches of
run 017).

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
     - ``test=workload`` (``latency_cycles``), ``test=symrate``; run 022
       (latency 3,888 cycles)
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
       violation (runs 008 and 009, and run 022 from a clean checkout).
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
     - ``model/test_model.py`` (``make test``), ``test=channels`` (run 022)
   * - F4
     - A core reset in the middle of a channel load restarts the tone count,
       so later bursts are equalized with a rotated channel.
     - high
     - The front end restarts its streams with ``rst_core_n``, and the next
       channel beat after a core reset is tone 0.
     - ``test=core_reset`` (run 022)
   * - F5
     - Two bursts in flight share one configuration snapshot, so a burst's
       last block can run with the next burst's passes, modulation and tag.
     - high
     - A descriptor per block, written at the burst's ``smp_start``.
     - ``test=mixed`` with ``llr_ready`` low across the burst boundary
       (run 022)
   * - F6
     - A zero noise variance divides by zero at a spectral null, and W grows
       beyond any one 16-bit format.
     - high
     - beta floored at 2^-12 and 1 - a at 1/2, so abs(W) < 46 and the
       products of M fit 16 bits without a shift, with saturation beyond.
       The plan's per-pass shift was dropped, because it cost y up to five
       bits at 30 dB and put pass 2 below pass 1.
     - ``model/test_model.py`` (``make test``), ``test=channels`` (run 022)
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
       route. Frozen outline: L1 54.2% at placement, no overflow (run 008); L1
       54.4%, no overflow (runs 009 and 010); run 022 routed the frozen
       design from a clean checkout with no router violation.
   * - F8
     - A table addressed by two 6-bit LLRs cannot keep the ECO's 1.5 ns
       reserve in the soft map stage.
     - medium
     - A piecewise-linear soft map per component on z saturated to 8 bits,
       with the LLRs formed beside the loop.
     - ``flow/scripts/soft_map_slack.tcl``: 2.64 ns at placement
       (``runs/soft-map-slack.rst``), 2.41 ns routed with sign-off's
       slow-corner parasitics (``make soft-map-slack``, run 007), 2.34 ns
       on the frozen design (run 008), 2.49 ns (runs 009, 011, 012 and 016)
   * - F9
     - The block takes the whole 3% drop while its met5 straps belong to the
       top.
     - medium
     - None to the limit, because the block is one flat level. The feed
       points are the met5 straps' ends at the block edge, and the
       integration notes state the drop that the top must hold there.
     - sign-off drop check, fed only at the strap ends of each rail
       (``signoff/power_sources.toml``): 0.51% on VDD and 0.44% on VSS
       (run 007, 56 ends), 0.51% and 0.48% (run 008, 54 ends), 0.52% and
       0.48% (runs 009, 011, 012 and 016), so the top must hold 2.4% at the
       strap ends
   * - R1
     - One soft table on LLR-scaled values cannot serve 16QAM: a clean +1 at
       17 dB and a clean +3 at 12 dB give the same scaled value, so pass 2
       feeds back wrong symbols.
     - high
     - The loop runs at a fixed constellation scale (one level is 32 codes),
       and the soft map's slope is chosen once a pass from the bias g(0).
       The LLR gain is applied beside the loop.
     - ``model/test_model.py`` (16QAM soft decisions at two SINRs, ``make
       test``), ``test=workload`` (run 022)
   * - R2
     - Four blocks can be live (two waiting in the LLR buffers, one waiting
       for a buffer, one being received), but the plan's queue holds three.
     - high
     - Four descriptors, and ``smp_ready`` low while all four are in use.
     - ``test=long_stall`` (run 022)
   * - R3
     - The ECO threshold has one copy, so a new burst would change the
       threshold of blocks in flight.
     - medium
     - The ECO carries the threshold in every descriptor, and its cell and
       placement budget counts those flops.
     - ECO revision: ``test=qpsk``, ``test=mixed`` and ``test=stalls``,
       where the writer changes THRESHOLD while the burst ahead is in
       flight (run 019)
   * - R4
     - A pclk reset during a configuration transfer clears the presented
       data while the core captures it, so a burst can run with a mixture of
       old and default settings.
     - high
     - The presented snapshot is held in flops that ``presetn`` does not
       clear, loaded only while no transfer is open. Status is held the same
       way against ``rst_core_n``.
     - ``test=both_resets``, ``test=apb_reset`` (run 022)
   * - S1
     - A burst that ends without ``smp_last`` never releases the channel
       memory if the release waits for a block marked last, so the next
       burst deadlocks.
     - high
     - Channel loads and bursts are paired by a two-bit generation count,
       and the channel is released once its burst is closed and its blocks
       are past their last M.
     - ``test=errors`` (run 022)
   * - S2
     - The soft-decision memory is unknown before its first write, and pass
       1 would feed it into the wrap taps.
     - medium
     - The wrap symbols of pass 1 are forced to zero.
     - gate-level simulation from random starts (``make reset-x`` with
       its bad case, run 022)
   * - S3
     - A done pulse from a clock-gated unit stays high when the gate closes
       in the same cycle.
     - medium
     - Each gated unit keeps its gate enabled while its done pulse is high.
     - every bench run (run 022)
   * - S4
     - With the plan's budgets, the latency after the 256th-sample hold is
       one decision phase plus two passes, about 3,980 cycles, which leaves
       about 100 cycles of margin.
     - medium
     - The phase budgets are fixed in the specification, and the measured
       figure is a goal of every sign-off run.
     - ``test=workload`` (``latency_cycles``, 3,888 cycles in run 022)
   * - E1
     - One upper bound on ``|z|`` cannot express the rule in 16QAM. Per axis
       the larger LLR is smallest at the inner level, so at ``gq5 = 8`` and
       ``T = 10`` the symbol ``z = (32, 32)`` with LLRs (8, 8, 8, 8) must be
       zeroed and ``z = (16, 0)`` with (4, 12, 0, 16) kept.
     - high
     - A band per axis: a key compared against an upper bound ``H`` and,
       in 16QAM, a lower bound ``Lk`` from ``L1``. The specification states
       that the rule zeroes symbols near 16QAM's inner points first.
     - ``test_qam16_zeroes_a_band``, the exhaustive test of E2;
       ``test=qpsk``, ``test=mixed``, ``test=stalls`` and
       ``test=channels`` (16QAM at threshold 24 with symbols kept only by
       ``Lk``), seen failing with ``Lk`` tied to zero; run 022
   * - E2
     - Rounding and saturation: QPSK at ``gq = 16``, ``T = 4`` keeps
       ``z = +7`` (LLR 4) and zeroes ``z = -7`` (LLR -3), and at ``T ≥ 32``
       every LLR is below ``T``. One bound on the 8-bit ``v`` cannot hold
       bounds up to 976. The RTL keeps ``z`` at 14 bits and saturates it
       separately for the soft map and the LLRs.
     - high
     - The key ``2z`` or ``2|z| - 1`` folds the two signs' bounds into one,
       compared on the 14-bit ``z``. ``T = 0`` keeps every symbol, ``T ≥ 32``
       and a zero gain zero every symbol.
     - ``test_bound_form_equals_llr_form_everywhere`` (every ``T`` 0 to 63,
       ``gq`` 0 to 255, ``gq5`` 0 to 63, every 14-bit ``z``, both
       modulations), ``test_qpsk_rounding_is_not_symmetric``;
       ``test=core_reset`` and ``test=apb_reset`` (QPSK at 9 and 22), seen
       failing with the negative bound equal to the positive one; run 022
   * - E3
     - Later blocks of a burst take their settings from the sample input's
       burst register, which has no threshold: a three-block burst started
       at ``T = 0`` with a THRESHOLD write of 20 in its block 0 would run
       block 1 at 20. Confirmed in the RTL.
     - medium
     - A 6-bit threshold in the burst register beside passes, modulation
       and tag.
     - ``test=channels`` (the write lands after sample 6 of block 0, and
       blocks 1 and 2 must match threshold 0, which the model shows to
       differ at 20), seen failing with the burst register bypassed; run
       017
   * - E4
     - In pass 1 ``gq5`` is registered at tick 28, so a bound divided from
       it is ready at 35, one tick after ``z(0)`` is mapped at 34, and the
       divider's 8-bit dividend cannot hold ``32T - 17``. Confirmed in the
       RTL.
     - medium
     - The divider takes ``gq5`` from the product at tick 28, divides
       ``16 (2T - 1)``, whose four low zero bits are shifted in, and takes
       the fifth digit at tick 33, so the bound is valid from 34
       (``SYMBOL0 + 2``) in both passes.
     - ``test=channels``: STATUS after one-pass bursts that follow a change
       from 32 to 0 and from 0 to 40 (``test_eco_threshold_case`` shows that
       a late bound moves their RHO); seen failing with the bound one tick
       late (RHO 246 for 247, 1 for 0); run 022
   * - E5
     - Note: a gate on the soft map's output also takes zeroed symbols out of
       the reliability sum.
     - note
     - The specification says so, and the model sums the gated decisions.
     - ``test_eco_threshold_case`` (pass 2 moves with the ungated sum);
       STATUS.RHO in every ECO phase (run 022)
   * - E6
     - Note: the gate must sit ahead of the wrap multiplexer, or it would
       judge the wrap decisions by a stale ``z``.
     - note
     - The demapper zeroes the mapped magnitude before the multiplexer.
     - ``test=qpsk``, ``test=mixed``, ``test=stalls`` and ``test=channels``,
       seen failing with the gate after the multiplexer; run 022
   * - E7
     - Note: the change comes to roughly 300 to 330 cells, inside 400 with
       little room for repair buffers.
     - note
     - 67 flops and 336 to 401 cells by Yosys mappings of the changed
       modules alone and within the whole design. The descriptor, burst and
       core copies of the threshold have no reset, which saves about 110
       cells of reset and enable logic. The margin stays thin.
     - cell count in the specification; the ECO's own sign-off counts the
       cells added and moved. The netlist patch adds 462 cells (403 when
       every unit is mapped for fewest cells), and run 022's sign-off
       counted 1,149 with repair (run 019: 1,094; run 017: 1,012), over the
       goal of 400
       (``signoff/pending``)
   * - E8
     - The proposed form's 326 cells and its slack estimate of about 2.5 ns
       come from different mappings. 326 is the fewest-cells mapping. With
       the project's own recipe the demapper sketch loses 2.76 ns against
       the base, on a path from ``qam16`` through the band and wide terms,
       the compare and ``zeroed`` to the wrap select, which gives about
       -0.3 ns by the specification's method. Mapped as the release maps
       (delay on the divider, bound and demapper) the form takes 423 cells,
       and with delay on the demapper alone 402.
     - high
     - One mapping of one netlist is counted and timed: the compare cone
       for delay, the rest for fewest cells, on a cheaper form of the same
       rule with two registered range flags (308 cells added). Its slack
       estimate is about +0.4 ns unsized and about +1.9 ns with the
       patch's cells sized. Without the flags it is 290 cells at about
       -0.2 and +1.3 ns. The specification gives all of them as estimates
       and says that no form under 300 cells has both positive.
     - ``make eco-patch`` and ``make eco-estimate`` (run 026);
       ``test_hardware_form_equals_llr_form_everywhere``, seen failing
       with ``Lk`` built without ``e``; the routed slack is not measured
   * - E9
     - The 74-cell margin leaves out cells that the goal counts. The goal
       counts added, removed, moved and resized cells, so the sketch's 7
       removed cells and the 2 cells of the burst copy's reset leave 65, and
       the delay mapping is at 430.
     - medium
     - The budget is stated against the goal's own sum: 308 added and 7
       removed count 315 before the layout stage, which leaves 85.
     - specification, ECO design-in, Size and timing; ``make eco-patch``
       (run 026); the stage's own count is not measured
   * - E10
     - The aim of about 250 cells and the 150 cells set aside for the
       repair are defined nowhere but in the one paragraph that uses them.
     - low
     - The specification states the aim and its reason where the budget is
       kept.
     - specification, ECO design-in, Size and timing
   * - E11
     - ``H`` reaches 1,952, not 1,953: it is largest at ``gq = 1``,
       ``T = 31``, where ``q = 976`` and ``e = 0``.
     - low
     - Corrected in the specification.
     - ``test_bound_form_equals_llr_form_everywhere``, whose sweep includes
       that case
   * - C1
     - The tree stage stops before the trunk exists: the flow sources its
       hooks inside a procedure, so the names that the trunk's procedures
       share are locals there (``can't read "block"``).
     - high
     - ``pre_cts.tcl`` runs the clock scripts at global level.
     - the tree stage of run 025
   * - C2
     - The flow's ``repair_clock_inverters`` clones every clock inverter
       once per load, which would rebuild the clkinv_16 trunk into nets of
       up to 0.49 pF with one inverter at each tap.
     - high
     - The trunk's inverters are ``set_dont_touch`` until the tree is
       built.
     - the tree stage of run 025 (no clock net over 0.30 ns at the
       placement estimate); sign-off ``electrical`` of run 028 lists no
       clock pin over the slew limit
   * - C3
     - The leaf rule of 20 registers within 60 µm (then 30 within 80 µm in
       the settings) was derived from falling edges. The clkbuf_16's rising
       edge at tt_025C_1v80 is 0.11 ns at 0.09 pF and 0.16 ns at 0.14 pF,
       so a detour breaks sign-off's 150 ps for clock pins.
     - medium
     - Leaves of at most 20 registers within 50 µm, about 80 fF, derived
       from the rising edge, with about 50 fF in hand.
     - sign-off ``clocks`` of run 028 (clock pin slew 106.6 ps at
       tt_025C_1v80)
   * - C4
     - The ECO room takes the loop part only, while the configuration part
       of the patch lands in ``apb_regs``, ``cfg_sync`` and ``u_seq``.
     - medium
     - The floorplan document states where that part goes (free sites
       beside its units at 40 to 55% density, registers on nearby leaves
       with load in hand).
     - not yet covered: the ECO stage ran on run 028's base, and where
       the configuration part's cells were placed was not read
   * - C5
     - Gate clones and trunk nodes placed at cluster centres can fall on an
       SRAM, where the net is sized, and detailed placement then moves them
       70 to 240 µm.
     - low
     - Each point on an SRAM or its halo moves 5 µm outside it before its
       net is sized.
     - the tree stage of run 025 (its first tree left one clone over
       ``u_bank2``, whose tree then set the insertion delay; the clones
       are moved too since)
   * - C6
     - The 0.30 pF budget is loose: eight inverter inputs alone take
       0.31 pF, the two-way split was not checked, and the wire was taken
       at 0.2 fF/µm where the estimate uses 0.215.
     - low
     - No eight-way split; 0.215 fF/µm; a branch's first inverter at most
       450 µm from its node, later ones at most 1,000 µm apart.
     - the tree stage of run 025
   * - C7
     - The long-wire step ran before the gates were split, so the spread
       enable nets of the clones were not held to 400 µm.
     - low
     - The step is out of the flow: buffering every wire over 400 µm, and
       then only the nets into SRAM input buffers, both crowded the mouth
       of C12, and global route did not clear. The clones' enable nets get
       the tree stage's repair like any signal net.
     - global route of run 025
   * - C8
     - The unused ``clk1`` pins of five SRAMs are balanced like the used
       ones, about 30 cells that serve no function.
     - low
     - None: the clock check holds every SRAM clock pin to its window, and
       the pins need a clock either way.
     - the clock check at the tree stage of run 025 (SRAM pins within
       -0.21 and +0.20 ns)
   * - C9
     - The floorplan document gave cluster sizes, the leaf rule and an edge
       length that the scripts did not use.
     - low
     - The document now gives the scripts' figures.
     - floorplan document, Clock tree
