=====================================
004: channel height at global route
=====================================

The first trial outline (2,019.86 × 1,447.04 µm core, channels of 82.3,
92.4 and 78.6 µm) did not converge at global route (run 003). Summing the
overflow field of every entry in its congestion report at iteration 25, by
where the entry lies, shows where the overflow was:

==============================  =======================
entries                         sum of overflow
==============================  =======================
over the SRAMs                  22,914 horizontal, 5,191 vertical
channels and logic columns      2,981, most of it horizontal
==============================  =======================

Over an SRAM met1 to met4 have no capacity, so the first row counts routes
detoured across the macros because the channels were full, roughly 320 nets
across a column (70 gcells each) and 90 across a row (58 gcells). The worst
channel gcells were in C12, where the read data of all four banks leaves its
pins. The RTL sends all 128 read-data bits to both the transform engine in
L1 and the decision loop in L2 (``bank_dout1`` feeds ``u_xform`` and
``u_dfe_loop``, which registers all four words), so C12 under column B
carries the banks' data both ways.

Second trial
============

We raised the channel minima to 125 µm (C12) and 110 µm (C23), which keeps
the 6.9 µm rule at 126.9 and 113.1 µm, and let the south channel grow to
103.0 µm. The core also had to grow for utilization: placement had reached
51.5% against the 46% target. L1 became 389.6 µm and L2 221.7 µm wide, so the
core is 2,093.0 × 1,536.8 µm (1.36:1). The global router's reserve on met1
and met2 went from 0.45 and 0.35 to 0.3 and 0.25, since both layers lose
most of their tracks to rails and pin access anyway (met1 48.5%, met2 39.8%
before the reserve).

This outline left 90 overflowing tracks after all iterations::

    Total          1110580        421692           37.97%             6 /  3 / 90
    [ERROR GRT-0116] Global routing finished with congestion.

all in the channels at the SRAM edges that face C12. With the reserve on
met1 and met2 at the platform's 0.2, the same placement routed without
overflow, after 30 extra iterations and with the non-default rule dropped on
one clock net::

    met3            281514         62728           22.28%             0 /  0 /  0
    met4            188708         34075           18.06%             0 /  0 /  0
    Total          1189445        414008           34.81%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 4030821 um

Two stock steps after the route then stopped with ``[ERROR GRT-0232]
Routing congestion too high``: the incremental repair of design and timing,
and the antenna repair, which inserted 908 diodes. Both reroute only
incrementally, without the extra iterations that the first route needed. We
skip both at this stage (``SKIP_INCREMENTAL_REPAIR``, ``SKIP_ANTENNA_REPAIR``).
Timing met after the clock tree without them, and antennas (451 violations
found by the router before its repair) are left to detailed routing.

=======================  ===================  ====================
figure                   first trial          second trial
=======================  ===================  ====================
core                     2,019.86 × 1,447.04  2,093.00 × 1,536.80
channels S, C12, C23     82.3, 92.4, 78.6 µm  103.0, 126.9, 113.1 µm
utilization after place  51.5%                40.8%
setup slack after place  +0.91 ns             +1.15 ns
overflow, iteration 20   16,406 in 11,768     566 in 320 gcells
overflow, iteration 25   31,086 in 13,610     540 in 293 gcells
final overflow           not reached          90 (reserve 0.3/0.25),
                                              0 (reserve 0.2/0.2)
setup slack at groute    not reached          +0.82 ns
hold slack at groute     not reached          +0.38 ns
=======================  ===================  ====================

Timing is functional mode at ss_100C_1v60 with placement parasitics, with
propagated clocks at global route. In the second trial the overflow before
the reserve change lay in the gcells at the SRAM edges that face C12
(y about 490 to 510 and 640 µm), mostly vertical, where the read-data and
read-address pins of banks 0 to 3 are reached. Most nets named in it belong
to ``u_xform``.

For the RTL owners: selecting the decision loop's one word per cycle on the
L1 side of the banks, instead of carrying all four words to L2, removes
about 96 nets from C12.

The pictures ``004-layout.png`` and ``004-congestion.png`` show the routed
second trial and its estimated congestion (RUDY). The hot spots are C12
beside L1 and C23 beside L2.

After the route, 0.5 ns slew was exceeded on the ``clk_core`` port net
(2.14 ns), on the enable nets of the three clock gates (up to 2.34 ns) and on
some nets in the transform engine's carry-save trees, because no repair of
slew ran after the tree.

Repair after the tree
=====================

We added ``repair_design`` ahead of the timing repair in the hook after the
clock tree, and ran the tree and global route again on the same placement::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0038] Inserted 5 buffers in 18 nets.
    Total          1189447        413696           34.78%             0 /  0 /  0

=======================  ==================  ==================
figure                   without the repair  with the repair
=======================  ==================  ==================
overflow                 0                   0
wire length              4,030,821 µm        4,031,049 µm
setup WNS / worst slack  0.00 / +0.82 ns     0.00 / +0.90 ns
hold worst slack         +0.38 ns            +0.38 ns
cells                    95,042              95,047
utilization              not measured        42.5%
=======================  ==================  ==================

The clock-gate enables are now within the limit. Two nets still miss it,
because repair leaves clock nets alone and one carry-save net was not
flagged with placement parasitics: the ``clk_core`` port net (2.14 ns) and
``u_xform/g_product[1].u_cmul/u_re_tree/_6199_/Y`` (2.27 ns). The tree is
also long and unbalanced: ``report_clock_skew`` gives a ``clk_core`` source
latency of 6.55 ns at ``u_rst_core`` against 3.04 ns at the decision loop's
clock gate (3.86 ns of setup skew), behind a chain of ``delaybuf_*_clk_core``
cells. Both are for the clock tree stage.

Not run: detailed routing, antenna repair, parasitic extraction and IR drop.
The worst setup paths by unit, at ss_100C_1v60 with placement parasitics and
propagated clocks, were these (slack, endpoints within 3 ns):

==============  =========  =========  ==============================================
unit            slack ns   endpoints  worst path
==============  =========  =========  ==============================================
``u_smp_in``    0.90       255        ``smp_start`` to ``u_smp_in/smp_ready``
``u_llr_out``   1.71       47         ``llr_ready`` to ``u_llr_out/llr_data[17]``
``u_dfe_loop``  1.79       127        ``tap_b[0][11]`` to ``z_im[8]``
``u_xform``     1.79       120        ``twiddle_im[0][4]`` to ``re_carry_q[21]``
``u_seq``       2.29       58         ``smp_start`` to ``u_seq/tag[24]``
``u_coef``      2.58       10         ``power[7]`` to ``denominator[18]``
``u_chn_in``    2.78       13         ``chn_valid`` to ``u_chn_in/noise[5]`` (DE)
==============  =========  =========  ==============================================
