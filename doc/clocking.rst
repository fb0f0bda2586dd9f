.. ==========================================================================
.. clocking.rst : clock trees, skew schedule and their measured figures
.. ==========================================================================

=======================
Valerian-AMC clocking
=======================

The block has three mutually asynchronous clocks, each on its own input
port: ``mclk`` (12.0 ns) on the south edge, ``aclk`` (16.0 ns) on the west
edge and ``dclk`` (20.0 ns) on the north edge. Two root clock gates stand
next to their ports: ``u_cg_mdp`` gates the write-data path, FIFO read
side and readback on ``mclk``, and ``u_cg_acq`` gates the acquisition side
on ``aclk``. Synthesis adds enable gates on wide registers behind both.
The settings named below are in ``flow/settings.tcl``; the stage that
builds the trees is ``flow/7_cts.tcl``.

1. Trees
========

1.1 Construction
----------------

The tree builder builds one tree per clock for the flops, with the SRAM
clock pins held out, and the skew schedule then hangs the SRAM pins and
the capture flops on the trees (section 2).

================================ ======================== ==========================================
Setting                          Value                    Reason
================================ ======================== ==========================================
Cells                            clkbuf_8, clkbuf_16      with no list the builder chose buf_1 and
                                                          inv_1 for their lower cost
Root cell                        clkbuf_16
Skew bound                       0.30 ns                  the tree's own, ahead of the offsets
Non-default rule                 root nets only
Gate copies                      on                       one inferred gate clocked registers
                                                          across a band; its deep subtree set the
                                                          latency of the whole domain
SRAM clock pins                  held out of the tree     balanced with the flops, the pins in the
                                                          field raised the mean mclk arrival from
                                                          4.1 to 6.3 ns at ss
Root gates                       next to their ports      first row at the pin (floorplan stage)
``mclk`` pin                     middle of the south edge least distance to both ends of the band
dclk flops                       north band region        the reset synchroniser's flops too, so
                                                          the tree stays in the band
dclk balance                     delay buffers on early   the builder left the tree 1.3 ns later at
                                 leaves (clkbuf_4)        its east end; leaves more than 0.3 ns
                                                          before the 90th percentile are delayed
================================ ======================== ==========================================

The constraints are read again after the tree with ``clock_tree_built``
set, so that the clocks are propagated and the port budgets count from
the mean arrival at the registers.

1.2 Limits
----------

Outside the scheduled offsets, each domain's skew must be at most 0.6 ns
and its insertion delay at most 3.5 ns, clock gates included, at both
corners (ss_100C_1v60 with the max RC rules, ff_n40C_1v95 with the min
RC rules). ``scripts/clock_report.tcl`` measures them, one corner a
session, and exits 1 on a miss.

2. Skew schedule
================

2.1 Targets
-----------

Each offset is measured from the mean arrival at the domain's flops that
are not in the schedule. Tree delays at ff are about 1 / 2.7 of those at
ss (mean mclk arrival 3.59 ns at ss, 1.32 ns at ff), so each offset is
aimed at ss at its target divided by 0.685: the target then lies midway
between the corners' figures, and no aim at ss exceeds 0.45 ns.

The following table lists the scheduled groups. The capture flops are
found by query as the flops within two cells of the SRAM outputs named.

=================== ====== ============================== ========= ========= ===============================================
Group               Clock  Pins                           Target    Aim at ss Reason
=================== ====== ============================== ========= ========= ===============================================
fifo_read           mclk   FIFO SRAM clk1 (8)             -0.30 ns  -0.44 ns  read data come after the falling edge; an
                                                                              earlier clock gives the read more of the cycle
segtab_clock        mclk   segment table clk0, clk1       -0.30 ns  -0.44 ns  as above, for the segment table's read
fifo_capture        mclk   flops capturing FIFO dout1     +0.15 ns  +0.22 ns  a later capture edge keeps the capture flops
                                                                              at the SRAM pins
segtab_capture      mclk   flops capturing segment        +0.15 ns  +0.22 ns  as above
                           table dout1
fifo_write          aclk   FIFO SRAM clk0 (8)              0.00 ns   0.00 ns  write side at the mean
=================== ====== ============================== ========= ========= ===============================================

Port registers stay in the balanced tree, at the mean arrival.

2.2 How the offsets are made
----------------------------

Each group (one SRAM pin, or the capture flops of one leaf net) is hung
through a buffer of its own (``insert_buffer -load_pins``) on a tree net
of its own leaf's branch: the leaf itself for a late offset, a net higher
up for an early one. An SRAM pin takes the branch of the leaf nearest to
it. The net is the one whose arrival, plus the buffer and an estimate of
the wire, comes nearest the aim at ss. An SRAM pin's buffer stands beside
the tap's driver and drives the long wire into the field alone, so the
tap's other sinks keep their arrival. Up to twelve rounds then step each
group's buffer one size (clkbuf_4, clkbuf_8, clkbuf_16) towards its aim,
and past the last size move an SRAM pin's buffer to the next tap up or
down its branch. This runs ahead of timing repair, which would otherwise
spend the offsets.

Moving capture groups to higher nets was tried and dropped: the extra
loads on the trunk raised the mean mclk arrival by 2.7 ns.

3. Measured figures
===================

3.1 Trees
---------

The following table gives the figures of the finished layout of run r22
(``11_finish``), on each corner's extracted parasitics
(``make clock-report``; the ff session by hand, since the make target
stops at the first failing corner). Skew is over the flops outside the
schedule; insertion is the latest arrival at any sink, the scheduled pins
included.

======== ========== ============ ============ ============ ============ ============
Clock    Flops      Mean at ss   Skew at ss   Insertion    Skew at ff   Insertion
                                              at ss                     at ff
======== ========== ============ ============ ============ ============ ============
mclk     8,402      3.51 ns      0.51 ns      3.94 ns      0.18 ns      1.45 ns
aclk     1,412      2.73 ns      0.25 ns      2.86 ns      0.08 ns      1.03 ns
dclk     93         3.57 ns      0.78 ns      3.97 ns      0.26 ns      1.37 ns
======== ========== ============ ============ ============ ============ ============

At ff every figure is within its limit. At ss, mclk and aclk meet the skew
limit; dclk's skew misses by 0.18 ns, and insertion misses 3.5 ns on mclk
(by 0.44 ns), where the late capture flops stand on a mean of 3.51 ns,
and on dclk (by 0.47 ns), whose early leaves are delayed to its late ones
(section 1.1). On r21 the same flow gave 0.62 ns of mclk skew and 4.35 ns
of mclk insertion at ss: the balance and the schedule work on placement
estimates, and routing moves their result by about 0.3 ns.

No change to the trees was tried in this pass: the capture strips of the
floorplan document (section 8.5) come first, since they move every
capture flop and the SRAM clock pins' buffers, and so the mclk figures.

3.2 Offsets
-----------

The following table gives each group's offsets from the mean, as the
range over its pins, on the same layout (r22).

=================== ========= ======================= ======================= =========
Group               Target    At ss                   At ff                   Met
=================== ========= ======================= ======================= =========
fifo_read           -0.30 ns  -0.87 to -0.25 ns       -0.31 to -0.09 ns       no
segtab_clock        -0.30 ns  -0.71 to -0.60 ns       -0.22 to -0.18 ns       ff only
fifo_capture        +0.15 ns  +0.11 to +0.38 ns       +0.03 to +0.12 ns       ff only
segtab_capture      +0.15 ns  +0.33 to +0.43 ns       +0.12 to +0.17 ns       ff only
fifo_write           0.00 ns  -0.43 to +0.10 ns       -0.14 to +0.04 ns       ff only
=================== ========= ======================= ======================= =========

The offsets are trimmed on placement estimates, and routing moves them:
the SRAM pins stand 300 to 700 um from the nearest row, and their wires
are longer routed than estimated. On the layout of run r16 fifo_write met
its window at both corners and the capture groups missed at ss by 20 ps
at most.

Tree delays at ss are about 2.7 times those at ff here, not the 2 times
that the targets assume. An offset of -0.30 ns then falls within 150 ps
of its target at both corners only at -0.44 ns at ss and -0.16 ns at ff,
with no margin. A target of -0.20 ns (-0.29 ns at ss, -0.11 ns at ff)
would leave 60 ps each way.

3.3 Hold buffers
----------------

Hold repair adds 246 cells, 988 um2: 0.19 % of the 525,026 um2 of
standard cells on r22, against the budget of 8 %
(``scripts/hold_buffers.py``).
The lists count every cell that a hold repair call adds, so the share is
an upper bound. The ECO stage, where it ran (run r16), added 363 more, and
the share stayed at 0.34 %.

4. Open points
==============

* Insertion at ss exceeds 3.5 ns on mclk (3.94 ns) and dclk (3.97 ns),
  and skew at ss exceeds 0.6 ns on dclk (0.78 ns), on r22.
* No group meets its window at both corners on r22; at ff four of five
  do. The early SRAM offsets cannot, as targeted, with the corners'
  ratio of 2.7.
* The SRAM clock pins in the field are driven over long wires from the
  bands, so their slew is far above that of the flops' clock pins.
* The trees are built by the router's own builder. It reports skews of 1.0
  to 1.5 ns, which it counts as passing its bound, and it left the dclk
  tree 1.3 ns later at one end; the balance step mends most of that.
