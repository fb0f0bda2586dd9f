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
dclk flops                       north band region during the reset synchroniser's flops too; the
                                 global placement         region ends before the tree, whose
                                                          buffers it kept up to 1,700 um away
dclk balance                     delay buffers on early   leaves more than 0.3 ns before the 90th
                                 leaves (clkbuf_4)        percentile are delayed; none needed
                                                          since the region ends before the tree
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
group's buffer one size (clkbuf_8, clkbuf_16) towards its aim,
and past the last size move an SRAM pin's buffer to the next tap up or
down its branch. Since r45 the sizes are clkbuf_8 and clkbuf_16 only: a
clkbuf_4 on an SRAM pin's field wire gave 1.74 ns of slew in sign-off. This runs ahead of timing repair, which would otherwise
spend the offsets.

Moving capture groups to higher nets was tried and dropped: the extra
loads on the trunk raised the mean mclk arrival by 2.7 ns.

3. Measured figures
===================

3.1 Trees
---------

The following table gives the figures of the finished layout of run r46
(``11_finish``, commit 988cded), on each corner's extracted parasitics
(``make clock-report``). Skew is over the flops outside the schedule;
insertion is the latest arrival at any sink, the scheduled pins included.

======== ========== ============ ============ ============ ============ ============
Clock    Flops      Mean at ss   Skew at ss   Insertion    Skew at ff   Insertion
                                              at ss                     at ff
======== ========== ============ ============ ============ ============ ============
mclk     8,343      3.71 ns      0.43 ns      4.10 ns      0.15 ns      1.50 ns
aclk     1,412      2.48 ns      0.17 ns      2.52 ns      0.06 ns      0.90 ns
dclk     93         1.33 ns      0.02 ns      1.34 ns      0.02 ns      0.50 ns
======== ========== ============ ============ ============ ============ ============

Every figure meets its limit but mclk's insertion at ss, 0.60 ns over
3.5 ns. The latest mclk sink is a segment-table capture flop, 0.39 ns
after the mean, behind a gated datapath tree of eight levels under
``u_cg_mdp``, which the builder joins in twos to fours across the
2,400 um south band (run record 007). Six settings of the builder were
tried; the best reached 3.64 ns on placement estimates, to which routing
adds. On r22 dclk had 0.78 ns of
skew and 3.97 ns of insertion at ss; with the readback's regions ending
before the tree (run record 006) it has 0.02 and 1.34 ns.

Inferred clock gates behind the root gates (layout r41: 1,269 gate copies)
raised mclk insertion at ss to 4.79 ns and aclk's to 4.25 ns; synthesis
now gives the units behind a root gate no gate of their own (run record
008).

3.2 Offsets
-----------

The following table gives each group's offsets from the mean, as the
range over its pins, on the same layout (r46).

=================== ========= ======================= ======================= =========
Group               Target    At ss                   At ff                   Met
=================== ========= ======================= ======================= =========
fifo_read           -0.30 ns  -0.758 to -0.506 ns     -0.279 to -0.190 ns     ff only
segtab_clock        -0.30 ns  -1.042 to -0.722 ns     -0.340 to -0.237 ns     ff only
fifo_capture        +0.15 ns  +0.193 to +0.292 ns     +0.060 to +0.112 ns     yes
segtab_capture      +0.15 ns  +0.065 to +0.390 ns     +0.025 to +0.149 ns     ff only
fifo_write           0.00 ns  -0.447 to +0.020 ns     -0.147 to +0.003 ns     ff only
=================== ========= ======================= ======================= =========

The offsets are trimmed on placement estimates, and routing moves them:
the SRAM pins stand 300 to 700 um from the nearest band, and their wires
load the schedule buffer with up to 0.40 pF after routing. Two trials did
not help (run record 007): smaller targets (-0.15 and +0.10 ns, r38) and
the strongest buffer on every SRAM pin with each tap of its branch tried
(r39). The SRAM read path has 2.79 ns of setup slack at ss with the
offsets as built (r37), so the misses cost no timing; they are misses of
the schedule as such.

Tree delays at ss are about 2.7 times those at ff here, not the 2 times
that the first targets assumed. An offset of -0.30 ns then falls within
150 ps of its target at both corners only at -0.44 ns at ss and -0.16 ns
at ff, with no margin.

3.3 Hold buffers
----------------

Hold repair adds 193 cells, 807 um2: 0.15 % of the 522,820 um2 of
standard cells on r46, against the budget of 8 %
(``scripts/hold_buffers.py``). The repair's hold margin is 0.10 ns: at
0.05 ns, 45 input paths from ``dfi0_rddata`` missed hold at ff in sign-off
by up to 17 ps (r35).

4. Open points
==============

* Insertion at ss exceeds 3.5 ns on mclk (4.10 ns, r46).
* Four of five groups miss their window at ss on r46; at ff all meet it.
  A trim of the offsets on the routed parasitics, in the ECO stage, would
  be the next step.
* The SRAM clock pins in the field are driven over long wires from the
  bands, so their slew is far above that of the flops' clock pins (within
  the 1.5 ns limit since r45).
