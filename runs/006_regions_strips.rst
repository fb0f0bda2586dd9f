.. ==========================================================================
.. 006_regions_strips.rst : regions off, buffer strips, pin cuts
.. ==========================================================================

=======================================
Regions off, buffer strips and pin cuts
=======================================

1. Cause
========

Run r31 rebuilt layout r22 from the committed flow (same final DEF).
Its dclk tree and the slack miss of run whole2 had one cause. The
readback's dclk flops lay in a placement region in the north band, and
the legaliser keeps every cell outside a region's group out of the box.
The tree builder's dclk buffers, the balance buffers and the repair
buffers of those flops were therefore legalised outside it. The
following table gives where such cells were placed and where their loads
were.

============================= ================== ============================
Cell                          Placed at (um)     Its loads at (um)
============================= ================== ============================
``clkbuf_0_dclk`` (root)      (639.9, 1,724.5)   port at (1,615.7, 1,756.6)
``clkbuf_leaf_14_dclk``       (2,361.6, 253.0),  9 flops at y = 1,695 to 1,708
                              south band
``balance_dclk8742``          (620.5, 1,705.4)   5 flops at x = 1,735 to 1,795
``output1091`` (rb_data port) (608.6, ...)       its pin 1,700 um away
============================= ================== ============================

``balance_dclk8742`` (clkbuf_4) drove 0.256 pF with 1.18 ns of slew at
ss; the launch flop ``u_rb.u_sync_write.sync_out[3]`` then took 1.93 ns
from clock to output, and the path to ``u_rb.rb_data[58]`` missed by
27 ps in sign-off. The global route also had 4,138 tracks of overflow
with 388 edges short of tracks on r31.

The remaining electrical misses were at the SRAMs in the field: their
``dout1`` pins (27.56 fF limit) and inputs (1.5 ns slew) had no row
within 300 to 700 um, so the repair could put no buffer near them.

2. Fixes
========

* r32: the regions end after global placement (start of
  ``6_place_detail.tcl``); port buffers more than 100 um from their pins
  go back to them before the repair (178 moved).
* r33: two rows across the field in the middle of each horizontal
  channel, under a soft blockage, so that global placement leaves them
  to the repair buffers (the strips). The capture-flop query looks
  through repair buffers.
* r35: the cell LEF omits an mcon inside a li1 ``SET_B`` port of the
  ``sdfstp`` flops. The router put its own via 0.04 um over it on 10 set
  flops, and each pair merged into a 0.30 um cut (ct.1_b, 20 markers).
  The missing mcons become obstructions of their masters before detailed
  routing.
* r36a, r36b, r37: the strips lay 27 um from the SRAM faces, under the
  30 um margin of the plan. The channels between macro rows are now
  71 um (halo, strip, halo). With the port buffers at their pins the north
  band no longer needs 52.5 um: r36a had 24.9 um, r36b and r37 11.3 um.
  The hold margin of the repair stage rose from 0.05 to 0.10 ns after r35,
  where 45 input paths from ``dfi0_rddata`` missed hold at ff in sign-off
  by up to 17 ps while the flow's own extraction showed +30 ps.

3. Figures
==========

The following table gives the sign-off groups (``--only
slack,electrical,clocks`` unless marked) and the flow's own stage 11.

===== ========= ========== ===== ===== ========= ======== =========== =====
Run   Setup,    Hold,      Slew  Cap   Clock-pin Overflow Floorplan   Hold
      signoff   signoff    pins  pins  slew (tt) tracks   utilisation cells
                           over  over
                           (ss)  (ss)
===== ========= ========== ===== ===== ========= ======== =========== =====
r31   -0.027 ns +0.002 ns  260   243   817 ps    4,138    41.0 %      246
      (whole2)                                   (388
                                                 short)
r32   +0.657 ns +0.023 ns  20    190   passes    207      41.0 %      130
r33   +0.540 ns +0.015 ns  0     0     passes    51       39.5 %      100
r35   +0.694 ns -0.017 ns  0     0     passes    74       39.5 %      244
      (whole3)  (ff, 45
                ends)
r37   +0.562 ns +0.070 ns  0     0     passes    101      43.7 %      78
===== ========= ========== ===== ===== ========= ======== =========== =====

r33 was built without the tree builder's gate copies (the stage script
was run by hand without the make include's option); r34 onwards use them.
Run whole3 (r35, commit e72a9e3, no ``--record``) passed every check but
``slack`` (the hold misses above) and ``record``; ``drc`` passed with 0
ct.1_b markers. Stage 11 of the flow on r37: setup at ss +0.583 (mclk),
+4.192 (aclk), +2.388 ns (dclk); hold at ff +0.087, +0.093, +0.142 ns.

The following table gives the project's own clock report on r37 (routed
parasitics).

======== ============ ============ ============ ============
Clock    Skew at ss   Insertion    Skew at ff   Insertion
                      at ss                     at ff
======== ============ ============ ============ ============
mclk     0.295 ns     3.947 ns     0.124 ns     1.453 ns
aclk     0.135 ns     2.475 ns     0.059 ns     0.884 ns
dclk     0.021 ns     1.249 ns     0.006 ns     0.468 ns
======== ============ ============ ============ ============

dclk went from 0.78 ns of skew and 3.97 ns of insertion at ss (r22) to
0.02 and 1.25 ns, with no balance buffer needed.

4. Not done
===========

* mclk insertion at ss stays over 3.5 ns (run record 007).
* The utilisation at the floorplan stays under the 46 % start: the bands
  are sized at 46 %, and the north band and the strips add rows.
