.. ==========================================================================
.. 007_clock_schedule.rst : mclk insertion and the SRAM offsets, trials
.. ==========================================================================

===================================
mclk insertion and the SRAM offsets
===================================

1. Cause
========

On r37 mclk's insertion at ss is 3.947 ns (limit 3.5 ns) and four of the
five scheduled groups miss their window at ss. The latest mclk path at
ss runs through the root gate and eight tree levels. The following table
gives the cells of that path with their fanout, delay and arrival.

================================== ======== ========== ============
Cell                               Fanout   Delay (ns) Arrival
================================== ======== ========== ============
``clkbuf_0_mclk``                  2        0.23       0.28 ns
``u_cg_mdp.u_icg`` (sdlclkp_4)     1        0.40       0.69 ns
``clkbuf_0__0820_``                2        0.44       1.12 ns
``clkbuf_2_0_0__0820_``            1        0.35       1.47 ns
``clkbuf_3_0_0__0820_``            2        0.45       1.92 ns
``clkbuf_4_1_0__0820_``            3        0.47       2.39 ns
``clkbuf_5_1_0__0820_``            4        0.41       2.80 ns
``clkbuf_6_3_0__0820_``            2        0.41       3.21 ns
``clkbuf_7_12__f__0820_``          7        0.40       3.61 ns
``clkbuf_leaf_93__0820_``          29       0.40       4.01 ns
``sched_fifo_capture_448656``      7        0.32       4.33 ns
================================== ======== ========== ============

(Routed layout r33 at ss, rising edge; the port adds 0.05 ns.) The
builder joins far cells in twos to fours on purpose (its message
CTS-0995: shared paths lose less to the derates), so the gated datapath
tree of about 6,000 flops across the 2,400 um south band is eight levels
deep, and the capture flops' offset comes on top.

2. Trials
=========

Each trial rebuilt the trees (stage 7 alone, about 20 s) on r33's
placement and read the clock report on placement estimates at ss. The
following table gives the tree builder options of each trial and the mclk
figures that they gave.

=============================================== ========= ========= ==========
Tree builder options                            Mean mclk Insertion Setup mclk
                                                          mclk      (stage 7)
=============================================== ========= ========= ==========
gate copies (the flow's setting)                3.350 ns  3.650 ns  -0.030 ns
no gate copies                                  3.883 ns  4.206 ns  -0.203 ns
gate copies, clusters of 64 within 120 um       3.661 ns  4.007 ns  +0.202 ns
gate copies, buffers at most 400 um apart       4.745 ns  5.159 ns  -0.170 ns
gate copies, 0.5 ns slew aim, 0.25 ns at sinks  3.304 ns  3.638 ns  -0.091 ns
gate copies, no tree balance                    3.350 ns  3.650 ns  -0.030 ns
=============================================== ========= ========= ==========

None reaches 3.5 ns by a useful margin, and routing adds to these
estimates (r39: 0.12 ns on the mean). The flow keeps its setting. A
trunk of the project's own for the gated datapath tree (a few strong
taps along the band, the builder below them) is the next step.

The SRAM offsets were tried twice:

* r38: targets of -0.15 ns (SRAM clock pins) and +0.10 ns (capture
  flops). The read path had 2.79 ns of setup slack at ss on r37 with the
  full offsets, so smaller ones would serve. Routed, fifo_read spread
  from -0.956 to -0.024 ns at ss and five groups missed at ss, two at ff.
* r39: each SRAM pin's buffer always the strongest size, its tap chosen
  by trying every tap of its branch. At stage 7 fifo_read lay at -0.49 to
  -0.24 ns; routed, at -0.95 to -0.32 ns at ss.

Both were dropped. The SRAM pins lie 300 to 700 um out in the field,
and the wires there load the schedule buffer with up to 0.40 pF after
routing (``sched_fifo_read_68271``). The trim runs on placement
estimates, and the routed figures move by up to 0.45 ns. A trim on the
routed parasitics, in the ECO stage, would be needed.

The following table gives the offsets of each scheduled group on r37
(targets -0.30 and +0.15 ns).

================ ======== ===================== ===================== =======
Group            Target   At ss                 At ff                 Met
================ ======== ===================== ===================== =======
fifo_read        -0.30 ns -0.892 to -0.389 ns   -0.310 to -0.147 ns   no
segtab_clock     -0.30 ns -0.723 to -0.543 ns   -0.226 to -0.174 ns   ff only
fifo_capture     +0.15 ns +0.125 to +0.291 ns   +0.030 to +0.096 ns   yes
segtab_capture   +0.15 ns +0.151 to +0.360 ns   +0.053 to +0.148 ns   ff only
fifo_write        0.00 ns -0.425 to +0.041 ns   -0.145 to +0.010 ns   ff only
================ ======== ===================== ===================== =======
