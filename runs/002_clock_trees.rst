.. ==========================================================================
.. 002_clock_trees.rst : tree builder settings and the SRAM clock pins
.. ==========================================================================

=============================================
Tree builder settings and the SRAM clock pins
=============================================

1. Cause
========

The first trees, built with the builder's own choices and a skew bound of
0.15 ns, had a latency of 3.8 to 4.9 ns on mclk and a skew of 1.1 ns at
ss. The builder picked buf_1 and inv_1, the cheapest cells, and added
chains of single-fanout buffers to the free mclk branch to match the gated
branch.

2. Changes
==========

Each change was judged at the tree stage, at ss, on placement estimates.
The following table gives each change and the mclk latency and skew that
it gave.

=== ================================= ================ ========= ==============
Run Change                            mclk latency     mclk skew Note
=== ================================= ================ ========= ==============
A   clkbuf_8 and clkbuf_16, bound     5.75 to 6.69 ns  0.94 ns   depth 18 to 27
    0.30 ns
F   A with gate copies                4.19 to 5.52 ns  1.33 ns   75 gate copies
C   A, gate insertion delays ignored  4.62 to 11.14 ns 6.52 ns   dropped
r08 F with the SRAM clock pins held   mean 3.5 ns      0.20 ns
    out
=== ================================= ================ ========= ==============

Gate copies mattered because one inferred gate often clocks registers
spread over a band (``u_ingress.clockgate$_10`` drove ``in_data``
registers along the whole west edge, through seven levels below the gate).
Holding the SRAM clock pins out mattered most: the pins lie far out in the
field, and balanced with the flops they set the latency of the whole
domain. The skew schedule connects them to the trees afterwards.

The dclk flops of the reset synchroniser now share the readback's dclk
region, so the dclk tree stays in the north band: its skew at ss fell from
2.48 ns to 1.31 ns on the routed layout.

3. Report lines
===============

::

    [INFO CTS-0934] Fewer kinds of cells cost less here, so the tree keeps to the families of sky130_fd_sc_hd__buf_1 and sky130_fd_sc_hd__inv_1.
    [INFO CTS-0901]  Latency 4191.1 - 5522.9 ps, skew 1331.9 ps, largest slew at a register 457.9 ps, wire 142281 um
    MEAN mclk  3.505 ns

4. Open
=======

The builder reports skews of 1.0 to 1.5 ns and counts them as passing its
bound (CTS-0912). Insertion at ss still exceeds 3.5 ns on mclk once the
late capture offsets are added (clocking document, section 3).
