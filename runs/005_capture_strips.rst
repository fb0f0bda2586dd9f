.. ==========================================================================
.. 005_capture_strips.rst : capture strips under the SRAM outputs, trial
.. ==========================================================================

=====================================
Capture strips under the SRAM outputs
=====================================

1. Cause
========

On the routed layout of r22 (the netlist of 08:21, the flow of r21) the
SRAMs' ``dout1`` pins of the middle and north rows drive wires of up to
about 1,200 um to capture flops in the bands. The kit's Liberty limits
those pins to 27.56 fF, about 100 um of wire. The following table gives
the results of sign-off's slack and electrical groups on r22 (``--only
slack,electrical``).

============================ ================================================
Item                         r22
============================ ================================================
Setup, ss                    -0.027 ns, one end:
                             ``u_rb.u_sync_write.sync_out[3]`` to
                             ``u_rb.rb_data[58]``
Hold                         +0.0015 ns
Slew pins over, ss / tt / ff 260 / 43 / 8 (worst ``output1091/A`` 4.76 ns)
Capacitance pins over, ss    243 (worst segment table ``dout1[23]`` 328.3 fF)
============================ ================================================

The router's own report of the same layout at ss (``report_check_types``
on the stage 11 extraction) splits them: 222 of 244 load misses are SRAM
``dout1`` pins; 71 of 186 slew misses are SRAM inputs (``addr1``,
``csb0``, ``web0``, ``din0``) and 5 are ``rb_*`` ports.

Two findings on r22 itself:

* The SRAM inputs are held to 1.50 ns, not 0.5 ns. The run-time SRAM
  Liberty copies carry only ``default_max_transition : 0.5``, which the
  timer applies to output pins alone; every SRAM input shows a limit of
  1.50 ns (the constraints' design limit) in the router's report. The
  repair never sees 0.5 ns there.
* The legaliser keeps every cell outside a region's group out of the
  region's box, INCLUSIVE or not. The ``rb_*`` port buffers stand west of
  the readback's north region (``output1091`` at x = 608.6 um, its region
  starts at 728.3 um), up to 1,700 um from their pins. This is the cause
  of the ``rb_*`` slew misses and of the global route's hot spot in the
  north band at x = 600 to 1,000 um.

2. Fix tried
============

Strips of standard-cell rows in the horizontal channels, under the south
face (``dout1``) of each SRAM above the south row, as wide as the SRAM
and 4 to 7 um from it. The field's hard blockage leaves the strips out.
Each SRAM's capture flops (the skew schedule's query: flops within two
cells of ``dout1``; 30 to 32 per SRAM) are held in their strip by a
region. The runs were made in a scratch folder on the netlist of 08:21;
none was promoted. The following table gives each trial run, its change
and its result.

===== ============================== =======================================
Run   Change                         Result
===== ============================== =======================================
r23   two rows a strip, region       legaliser: 51 capture flops of the north
      INCLUSIVE                      FIFO strips found no place
r24   two rows, region EXCLUSIVE;    EXCLUSIVE alone: 49 flops found no
      then each strip started on an  place; with the row rule legal, but
      unmirrored row                 mclk -7.8 ns at placement: the buffers
                                     on ``dout1`` were moved out of the field
r25   two rows, region INCLUSIVE     legaliser: one capture flop (38 um2)
                                     found no place
r26   three rows; cells on ``dout1`` two joining passes: mclk -2.53 ns at
      nets and buffers that load or  placement (a buffer that drives a long
      drive only a strip's cells     wire was moved into a strip); one pass:
      join its group before each     routed, 0 violations; stage 11 setup
      legal placement, the           mclk -3.44 ns, dclk -7.32 ns at ss
      readback's output region alike
r27   r26 with the global            stage 8: mclk -1.17 ns, dclk -8.48 ns
      placement's buffers on         at ss
      ``dout1`` removed before the
      repair; the cells behind
      ``dout1`` joined through whole
      buffer chains
r28   r27 with the readback's output stage 8: mclk +0.51, aclk +3.31, dclk
      region left alone              +0.67 ns at ss; global route
                                     overflowed (9,814 tracks)
r29   r28 with the ``rb_*`` port     global route passed (6,330 tracks over
      buffers joined to the          the adjusted capacity); mclk -3.54,
      readback's output region       dclk -2.72 ns at ss on the global
                                     routes; detailed route stopped for time
r30   strips as plain rows, no       stage 8: mclk -3.08 ns at ss, 816 hold
      region: capture flops moved    cells
      into them after global
      placement
===== ============================== =======================================

3. Before and after
===================

The following table gives the router's report at ss, r22 against r26 (the
only routed trial).

=================================== ============ ============
Item                                r22          r26
=================================== ============ ============
Load misses, all                    244          193
Load misses on SRAM ``dout1``       222          40
Slew misses, all                    186          522
Slew misses on SRAM inputs          71           14
Slew misses on ``rb_*`` ports       5            0
Setup at ss, stage 11               +0.518 ns    -3.441 ns
=================================== ============ ============

The strips move the long wire from behind the SRAM to behind the capture
flop, where it can be buffered; but the buffers cannot stand in the field
outside the strips, and the legaliser keeps them out of the strips'
regions, so the wire into the bands stays unbuffered. Without a region
(r30) the global placer's cells and the repair's buffers share the strips
with the flops, and setup is no better. The large spread of the stage 8
figures between r26 and r29 (mclk from +0.51 to -3.54 ns for small
changes) comes from the record manager's adder paths, which synthesis
already misses by 2.26 ns at ss, now with a long wire from the segment
table's strip to the west strip.

4. Decision
===========

build/pnr keeps r22; the flow stays that of r22. Open:

* Strips need buffer room along the wires from the strips to the bands:
  strip rows open to all cells on the bands' side of each horizontal
  channel, or a region type that the legaliser lets other cells into.
* The SRAM Liberty copies must set ``max_transition : 0.5`` on each input
  pin for the repair to see that limit.
* The ``rb_*`` port buffers belong in the readback's output region (r29
  cleared the north hot spot), in a run where the rest of the flow
  holds its timing.
