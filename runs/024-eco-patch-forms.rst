=================================================
024: cost of the ECO patch, and cheaper forms
=================================================

Run 024 measures where the ECO patch's 462 cells go and counts cheaper forms
of the same rule, ahead of a rewrite of the patches. Nothing in ``eco/`` or
``rtl/`` changed. Every job ran at commit 24232b1, with no more than four jobs at once.

Measurements
============

``make synth`` rebuilt the base's synthesis with the flow's settings (4
minutes on 2 threads) and gave run 022's count, so the patch below is made against the
same netlist::

    total               83938     4399       466815

``make eco-synth`` synthesized the patched RTL with the same settings (4
minutes, beside it), and ``eco/unit_delta.py`` compared the two::

    u_apb_regs            273      260     -13      +6
    u_cfg_sync            368      381     +13     +12
    u_coef              18189    18738    +549      +0
    u_dfe_loop          22982    23167    +185     +19
    u_seq                1314     1371     +57     +24
    u_smp_in             1227     1264     +37      +6
    u_xform             38468    37763    -705      +0
    total               83938    84061    +123     +67

The two unchanged units moved by -705 and +549 cells, so this comparison
cannot split the patch by function. ``make eco-patch`` (23 s) reproduced
the release's patch exactly::

    eco_patch: 462 cells added (67 registers, 10 inverters), 3 removed, 282 base pins reconnected

For the split by function, ``eco/threshold_logic.sv`` was rewritten with one
module per function and mapped with the recipe of ``eco/eco_map.tcl``. It
was then patched onto the same base by a copy of ``eco/eco_patch.py`` that
names new registers after the logic rather than after the patched RTL's
netlist. With the units unsplit the copy gave 462 and 403 cells, like the
original. Split, it gave 487 (delay) and 422 (area). The specification
(ECO design-in, Size and timing) holds the table.

Forms
=====

Each form was written in the same style against the same base nets and
counted the same way. Slack estimates come from the demapper alone
(``rtl/demap.sv`` and its variants), mapped by Yosys and ABC against the
typical library with the flow's 5.9 ns target and cell exclusions, and timed
by OpenSTA at ss_100C_1v60 with a 12.5 ns clock, 0.35 ns uncertainty, no
wire load, 0.45 ns input delay for register outputs and 1.0 ns for the
block's threshold. The worst arrival at the decision registers was compared
with the base demapper's under the same mapping (slack 4.412 ns).

=========================================  ============  ==============  ==============
form                                       patch cells   demapper slack  estimate of
                                           area / delay  alone           routed slack
=========================================  ============  ==============  ==============
base demapper                              --            4.412 ns        2.49 ns (run 022)
current patch                              403 / 462     4.024 ns        2.1 ns
LLR magnitudes in the soft map cycle       --            -8.316 ns       about -10 ns
five-step bound, remainder test first      292 / 348     2.096 ns        0.2 ns
five-step bound, remainder test last       326 / 423     4.476 ns        2.5 ns
=========================================  ============  ==============  ==============

The LLR form grows the demapper alone from 1,679 to 3,758 cells, so it was
not patched. In the five-step form with the remainder test first, the worst
path ran from the divider's remainder register through the zero test, the
``H`` multiplexer and the compare into the wrap select (10.5 ns of arrival in
one mapping). Taking the test last removed that path. Before the flow's cell
exclusions were added, two mappings of the current form gave 2.919 and
4.851 ns, and the base gave 3.436 ns, so a single mapping can be off by a
nanosecond or more. Note also that the routed current patch read 0.087 ns in run 022, so
these figures rank the forms and do not predict the routed slack.

The gate through the wrap select found one base net carrying the select,
so it takes 2 cells (the select's gate and the wrap word's enable) in place
of 46. The descriptor with the registered start takes 67 cells in ``u_seq``
and 14 in ``u_cfg_sync``, against 42, 12 and 13 before, because it keeps a
burst copy, the late capture and two test bits.

Not checked
===========

* None of the sketches has RTL or a model change, so no form was proved by
  ``eco/eco_equiv.py``, simulated or placed. The counts rest on the
  simulation matching of ``eco_patch.py`` only.
* The sketches and the copy of ``eco_patch.py`` stayed in the build folder
  and are not in the repository. The RTL of the chosen form will replace
  them.
* The sketch of the new descriptor has the 2-bit burst copy without a
  reset, which the specification now requires, so the count is 2 cells low.
* The crossing check was not run on the late core copy, which reads the
  pclk hold one cycle after the base's capture.
* The late core copy and the slot write one cycle after allocation have no
  bench run yet. A start in the cycle after a snapshot capture is the case
  that they must get right.
* No design review of the proposed form has been held.
