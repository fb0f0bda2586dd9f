.. ==========================================================================
.. 003_global_route.rst : readback region moved away from the DFI pins
.. ==========================================================================

============================================
Readback region moved away from the DFI pins
============================================

1. Cause
========

With the readback's region down to the south edge (run record 001), the
global route still overflowed over the readback (x 800 to 1,600 um, up to
375 %) and above the west column. The nets through the readback's hot
spot were mostly port nets and repair buffers' nets: the DFI pins fill the
whole south edge at 2.5 um, so about 320 of them lie under the readback,
and their wires crossed it to reach their channel's logic. The router
also named the edges of each channel's area: 1,356 nets had to cross the
edge of channel 1's area for 1,075 tracks.

2. Fix
======

* The readback's region starts 80 um above the south edge; each channel's
  port logic stands in that strip under its own pins.
* The ``mclk`` pin stands in the middle of the south edge (0.49 to 0.51 of
  it), its root gate beside it.
* The SRAM clock pins are held out of the tree (run record 002), which
  took about 1 M um of wire off the global route.
* Stage 9 no longer repairs timing on the global routes: the buffers of
  that repair overflowed the second route above the west column (609 nets
  for 580 tracks). The routed layout is repaired in the ECO stage.
* A soft blockage keeps the placer's cells out of the north band west of
  the ``rb_*`` pins. A density limit there (``-max_density 40``) stopped
  the legaliser on 344 cells, and a soft blockage over the whole band left
  the readback's output registers no room (GPL-0303).

3. Figures
==========

The following table gives the global route of each step, at the stock
layer adjustment of 0.20 on met1 to met4.

===== ================================== ======== ========= ===========
Run   Change                             Overflow Over      Wire length
                                         (tracks) adjusted
                                                  capacity
===== ================================== ======== ========= ===========
r07   readback region to the edge        36,395   36,395    6.0 M um
r08   pin strip, mclk centred, SRAM pins 0        3,140     5.05 M um
      out of tree
r09   r08, repair on the routes and a    6,124    6,124     5.04 M um
      second route
r12   r09 with the north-west soft       6,984    6,984     5.19 M um
      blockage
r13   r12 without the repair on the      0        2,486
      routes
===== ================================== ======== ========= ===========

"Over adjusted capacity" counts the tracks held back for the detailed
router; the route passes where every edge still has free tracks. The
detailed route of r13 ended with no violation in 144 s, and that of the
next run (r14, with the dclk reset synchroniser in the north band) in 49 s.

4. Report lines
===============

::

    [INFO GRT-9010] 1284 gcell edges exceed the adjusted capacity by 2486 tracks; all have free tracks.
    [WARNING GRT-1285] 609 nets must cross the edge of the area from (200.1, 1248.9) to (869.4, 1757.1) um, but at these settings the router counts 580 tracks across it
    [INFO DRT-0199]   Number of violations = 0.
    ROUTE violations 0
