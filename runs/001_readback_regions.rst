.. ==========================================================================
.. 001_readback_regions.rst : readback moved into the south band
.. ==========================================================================

==================================
Readback moved into the south band
==================================

1. Cause
========

The first floorplan placed the whole readback in the north band. Its 2 x
128 bits of return data then ran from the DFI data paths in the south band
through the field's vertical channels, about 98 % of a channel at its
fullest cut, and the trial global route overflowed 15,181 tracks.

2. Fix
======

The readback's mclk side (return pair, funnel shift and buffer, 5,719
cells, 94,327 um2) is held by a placement region in the south band between
the two channels' DFI logic. Its dclk side (the output registers and
counters, found as every flop whose clock traces to ``dclk``) is held by a
region in the north band under the ``rb_*`` pins. Only the 64-bit beat,
the beat select and the Gray counters cross the field. The regions are
INCLUSIVE: other cells, such as the SRAM capture flops and repair buffers,
may stand in them. The scan swap keeps each flop in its region.

The band depths were derived again: the south band holds both channels
and the readback's mclk side (281,040 um2, 255.2 um needed at 46 %), the
north band only 2,277 um2.

3. Runs
=======

The following table lists the runs that decided the band depths, at
global route (layer adjustment 0.20 on met1 to met4 unless noted).

===== ============================= ======== ======== =====================
Run   Change                        Overflow Die over Fullest place
                                    (tracks) 100 %
===== ============================= ======== ======== =====================
r02   north band 10.3 um (3 rows)   55,368   21 %     north band, 381 %
r03   r02, adjustments 0.45, 0.30,  84,306   21 %     north band, 375 %
      0.15, 0.15
r04   north band 52.5 um with rows  18,151   8.6 %    readback region,
                                                      middle-east channel
r05   r04, routability-driven       13,592   7.7 %    readback region
      placement
r06   north band: 40 um row-free,   32,022   10.2 %   readback region,
      11 um rows                                      south-east
r07   r05 on the netlist of 06:17   36,395   12.2 %   readback region,
                                                      north-west
===== ============================= ======== ======== =====================

The thin north band (r02) also carries the write buses of the north row's
SRAMs and the segment table's buses, and the repair buffers of the long
nets filled its three rows (647 buffers). With 52.5 um it is a routing
band first; at 46 % of its cells it would be 2 um deep. The row-free
routing band (r06) kept the outline rule (44.2 %) but left the dclk tree's
buffers no place near its sinks: insertion reached 17 ns after repair.

The remaining hot spot, the readback region, is treated in run record 003.

4. Report lines
===============

::

    BAND south  units     281040 um2  depth needed   255.2 um  has   254.1 um
    BAND north  units       2277 um2  depth needed     2.1 um  has    52.5 um
    UTIL cells 387409 um2 outside the bands' units 210 um2 rows 955657 um2 utilisation 40.5 %
    [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 381% near (552.0, 1628.4) um.

5. Open
=======

The utilisation at the floorplan is 40.5 %, under the floorplan rule's
46 % and the check's 44 % bound, because the north band is sized for
routing, not for its cells.
