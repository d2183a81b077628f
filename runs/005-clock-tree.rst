=========================
005: clock tree structure
=========================

After the stock tree of run 004, ``clk_core`` had 3.86 ns of skew. The
tree builder had put the three clock gates and the 18 SRAM clock pins on
one macro tree and balanced it against the ungated registers with six
delay buffers at the root, so the arrivals were:

========================  ==========
sinks                     arrival ns
========================  ==========
clock gates               3.0 to 3.4
gated registers           about 5.1
ungated registers, SRAMs  about 6.5
========================  ==========

The ``clk_core`` port net also had 2.14 ns of slew, because the port's
driving cell (buf_2 in the SDC) drove about 0.28 pF of wire to the two root
buffers in mid-core::

     2    0.28    2.14    1.58    1.58 ^ clk_core (in)
     1    0.04    0.14    0.89    2.47 ^ delaybuf_47_clk_core/X (sky130_fd_sc_hd__clkbuf_16)

Fix
===

``pre_cts.tcl`` takes the SRAM clock pins off ``clk_core`` before the
tree is built. The tree builder then keeps only the three gates on its
macro tree and balances the gated trees against the ungated registers
(``[INFO CTS-0036] inserted 4 delay buffers``). ``clock_branches.tcl`` then
puts a clkbuf_16 8 µm inside each clock port and builds the SRAM branch by
hand, a root at the centre of the 18 pins, one buffer per SRAM column and
one beside each pin. A second call of the tree builder for that branch
stopped with ``[ERROR CTS-0065] Normalized values in the LUT should be in
the range [1, 1023]`` in the flow's session, although it worked in a fresh
one, which is why the branch is built by hand. The branch is delayed by
clkbuf_16 stages ahead of its root until its mean arrival is within half a
stage of the registers' mean::

    clock_branches: 5 delay buffers, SRAM clock mean 4.147 ns, registers' mean 4.094 ns

Result
======

``scripts/check_clocks.tcl`` on ``4_cts.odb`` (functional mode,
ss_100C_1v60, placement parasitics):

===============================  ===============  ===============
figure                           run 004          run 005
===============================  ===============  ===============
clk_core register arrival        3.0 to 6.55 ns   3.69 to 4.34 ns
SRAM clock pins                  about 6.5 ns     4.25 to 4.29 ns
SRAM pin minus its registers'    not measured     +0.13 to +0.23 ns
mean arrival
stream port registers            not measured     3.69 to 4.22 ns
APB port registers               not measured     1.05 ns
clk_core port net slew           2.14 ns          buffered
setup worst slack after repair   +0.90 ns (GR)    +0.72 ns
hold worst slack after repair    +0.38 ns (GR)    +0.22 ns
===============================  ===============  ===============

Every item of the clock check passes on this tree. The SRAMs stand about
0.2 ns after their registers because the delay stops within half a stage
of the mean over all ``clk_core`` registers. With one SRAM's ``clk0`` moved
to the net after the port buffer (``tests/cases/clocks_bad``), the check
fails as it must::

    FAIL SRAM u_bank2/u_macro/clk0: arrival 0.826 ns, its 89 registers' mean 4.235 ns, difference -3.410 ns (limit 0.50)

The tree has not been judged at the fast corner by this check, and the
slew at the SRAM clock pins is left to sign-off's clock and electrical
checks.
