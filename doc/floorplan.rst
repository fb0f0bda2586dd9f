.. ==========================================================================
.. floorplan.rst : floorplan derivation, outline to routed layout
.. ==========================================================================

==========================
Valerian-AMC floorplan
==========================

The block is a rectangle with its long side south. Nine SRAMs stand in a
3 x 3 field in the middle. The logic lies in three bands around the field:
the south band holds both channels' schedulers and DFI data paths under
their DFI pins, with the readback's mclk side between them, the west strip
holds the ingress, the event FIFO, the record manager and the registers,
and the north band holds the readback's dclk output registers under the
``rb_*`` pins and serves as a routing band.
The settings of every figure below are in ``flow/settings.tcl``, and the
layout stages that apply them are listed in ``flow/README.rst``.

Figures are from the synthesised netlist of this revision. Timing figures
rest on the SRAMs' typical-only Liberty and on placement estimates of the
wires, so they are estimates.

1. Outline
==========

The outline is the macro field plus the depth of each logic band, plus a
routing margin east of the field. The die adds a margin of about 10 um for
the pins. Sizes snap to the placement site (0.46 um) and the row
(2.72 um).

=================== ======================= ===================================
Item                Value                   Source
=================== ======================= ===================================
Die                 2,414.08 x 1,757.12 um  core plus 22 sites and 4 rows a side
Core                2,393.84 x 1,735.36 um  5,204 sites x 638 rows
Core origin         (10.12, 10.88) um
Aspect              1.38 : 1                long side south
Field with halos    (168.72, 264.96) to     section 3
                    (2,398.54, 1,693.70) um
=================== ======================= ===================================

2. Logic bands
==============

2.1 Band depths
---------------

Each band's depth is its units' synthesised standard-cell area divided by
the target utilisation (46 %) and by the band's length. The south and north
bands run the full core width (2,393.84 um); the west strip runs the height
of the field with its halos (1,428.74 um). The layout's first stage prints
these figures for the netlist it reads (``1_floorplan.bands.rpt``), so a
new netlist shows at once whether a band has become too thin. The
readback's mclk side counts in the south band and its dclk side, every
flop on ``dclk``, in the north band (section 2.3).

============ ============================================ ============ ========== ==========
Band         Units                                        Area (um2)   Needed     Given
============ ============================================ ============ ========== ==========
South        u_ch0, u_ch1: sched, dfi, wfifo logic;       285,392      259.2 um   254.1 um
             u_rb's mclk side
West strip   u_ingress, u_evfifo, u_rec, u_regs,          103,761      157.9 um   158.6 um
             reset synchronisers, clock gates
North        dclk flops (u_rb's output side,              2,327        2.1 um     52.5 um
             u_rst_sync_d)
============ ============================================ ============ ========== ==========

The south band is 5.1 um (2 %) short of its figure because each SRAM
row's top edge must lie on the 6.9 um grid (section 3.2); the netlist of
this revision grew by 4,350 um2 there, and the next grid step would make
the band 6.9 um deeper. The north band is deeper
than its cells need: it is sized for routing. The write buses of the north
row's SRAMs and the segment table's buses leave the west strip along it,
and at 10.3 um (three rows) global routing overflowed at 381 % there and
its rows filled with repair buffers (run record 001).

2.2 Utilisation
---------------

Utilisation is the standard-cell area over the core less the macros and
their keep-outs. The floorplan cuts the rows at every keep-out, so the
free area is the area of the rows that remain.

=================================== =============== =====================================
Figure                              Value           Note
=================================== =============== =====================================
Free area (rows)                    955,657 um2
Synthesised cells                   391,692 um2     41.0 % (target 46 %, check 44 to 48)
After scan, taps and repair         512,405 um2     53.6 % at placement (check at most 60)
=================================== =============== =====================================

The scan flops add about 61,000 um2 and the taps about 16,000 um2. With
the constraints' slew limit at the kit's 1.5 ns, the placement repair adds
far less than at 0.5 ns, when the placed figure was 71.0 %. The floorplan
figure is under its bound only because of the north band's routing depth:
without it the block would sit at 46 %.

2.3 Readback regions
--------------------

The readback's mclk side (return pair, funnel shift and buffer) is held
by a placement region in the south band, and its dclk side by a region in
the north band. Both regions are found by query: the dclk side is every
flop whose clock traces to ``dclk``, the mclk side every other cell of
``u_rb``. The regions are INCLUSIVE, but the legaliser keeps every cell
outside a region's group out of its box all the same: the ``rb_*`` port
buffers and the repair buffers near the north region stand west of it
(at x = 600 to 728 um), up to 1,700 um from their pins (run record 005).

=================== ============================= ======================= ======================================
Region              Cells                         Box (um)                Rule
=================== ============================= ======================= ======================================
readback_mclk       5,742, 94,335 um2             (617.78, 90.88) to      46 % over the band's depth less the
                                                  (1,795.84, 264.96)      pin strip, centred on the core
readback_dclk       93, 2,327 um2                 (728.27, 1,693.70) to   north band from 0.30 of its width,
                                                  (2,403.96, 1,746.24)    under the ``rb_*`` pins
=================== ============================= ======================= ======================================

The mclk region leaves an 80 um strip along the south edge free of the
readback. The DFI pins fill the whole edge, so each channel's port logic
stands in that strip under its own pins, and its wires do not cross the
readback's. With the region down to the edge, global routing overflowed
36,395 tracks, most of them over the readback (run record 003).

Only the 64-bit beat, its select and the Gray counters cross the field to
the north band, in place of the 2 x 128 bits of return data.

North of the field, west of the readback's registers, a soft blockage
keeps the global placer's cells out of the north band, where the west
strip's buses leave it.

3. Macro field
==============

3.1 Slots
---------

The SRAMs are found by their masters and sorted by name, and each name is
matched to a slot. Channel 0's FIFO SRAMs fill the west column and the
centre slot, channel 1's fill the east column and the south-middle slot,
and the segment table takes the north-middle slot. The following table
lists the slots (column 0 is west, row 0 is south).

=================================== ====== ============================ ==============
Instance                            Slot   Lower left to upper right    Orientation
                                           (um)
=================================== ====== ============================ ==============
u_ch0.u_wfifo.u_ram[0].u_macro      0, 0   (198.72, 294.96)             MX
                                           (881.82, 711.50)
u_ch0.u_wfifo.u_ram[1].u_macro      0, 1   (198.72, 771.06)             MX
                                           (881.82, 1,187.60)
u_ch0.u_wfifo.u_ram[2].u_macro      0, 2   (198.72, 1,247.16)           MX
                                           (881.82, 1,663.70)
u_ch0.u_wfifo.u_ram[3].u_macro      1, 1   (942.08, 771.06)             MX
                                           (1,625.18, 1,187.60)
u_ch1.u_wfifo.u_ram[3].u_macro      1, 0   (942.08, 294.96)             MX
                                           (1,625.18, 711.50)
u_rec.u_segtab.u_macro              1, 2   (1,043.74, 1,266.20)         MX
                                           (1,523.52, 1,663.70)
u_ch1.u_wfifo.u_ram[0].u_macro      2, 0   (1,685.44, 294.96)           MX
                                           (2,368.54, 711.50)
u_ch1.u_wfifo.u_ram[1].u_macro      2, 1   (1,685.44, 771.06)           MX
                                           (2,368.54, 1,187.60)
u_ch1.u_wfifo.u_ram[2].u_macro      2, 2   (1,685.44, 1,247.16)         MX
                                           (2,368.54, 1,663.70)
=================================== ====== ============================ ==============

Each channel's fourth SRAM sits in the middle column. Channel 1's is in the
south row, next to its DFI logic in the east half of the south band, since
its write data already crosses the field. The segment table is read and
written by the record manager alone, at no more than one access a cycle,
so it takes the slot furthest from the south band.

3.2 Placement rules
-------------------

* Size: the FIFO SRAM (sky130_sram_2kbyte_1rw1r_32x512_8) is
  683.10 x 416.54 um, the segment table (sky130_sram_1kbyte_1rw1r_32x256_8)
  479.78 x 397.50 um. The field is 2,169.62 x 1,368.74 um.
* Orientation: all nine are mirrored about the x axis (MX), so port 1
  (dout1, clk1) faces south and port 0 (din0) north. The south faces of the
  south row open straight into the south band.
* Top edges lie 0.8 um above a multiple of 6.9 um (711.50, 1,187.60 and
  1,663.70 um), the offset that routed in this kit; 2.5 and 3.6 um
  overflowed.
* Channels: 60.26 um between columns and 59.56 um between rows. The rows'
  channels are 0.44 um under 60 um because of the 6.9 um grid.
* East gap: 35.42 um from the east column to the core's east edge, for the
  east faces' pins (addr1, csb1).
* Halo: no row within 30 um of an SRAM on any side, since every face has
  pins. The channels are routing only.
* The segment table is narrower and lower than its slot. Its slot is kept
  free of rows as a whole, so the channels run straight past it with
  161.92 um of routing room on each side.

3.3 Blockages
-------------

A hard placement blockage covers the field, channels and east gap. The
rows there are already cut; the blockage also keeps the global placer from
leaving cells in the channels. Soft blockages, 40 um deep and 20 um wider
than the channel on each side, stand in the six mouths where the channels
open into the bands: the two vertical channels at the south and north
bands, and the two horizontal channels at the west strip. Buffers may
still stand there.

4. Channel tracks
=================

4.1 Capacity
------------

Signals use met1 to met4; met2 and met4 run north-south, met1 and met3
east-west. Track pitches are 0.34, 0.46, 0.68 and 0.92 um. One pair of
met4 supply straps crosses each vertical channel and the east gap, and
costs about four met4 tracks.

======================== ========= ================================= ==============
Channel                  Width     Tracks                            Total
======================== ========= ================================= ==============
West-middle (vertical)   60.26 um  131 met2, 61 met4                 192
Middle-east (vertical)   60.26 um  131 met2, 61 met4                 192
East gap (vertical)      35.42 um  77 met2, 34 met4                  111
Beside segment table     161.92 um 352 met2, 176 met4                528
South-middle (horiz.)    59.56 um  87 met3, 175 met1                 262
Middle-north (horiz.)    59.56 um  87 met3, 175 met1                 262
======================== ========= ================================= ==============

4.2 Buses
---------

A FIFO SRAM's write bus is din0 (32), addr0 (9), csb0 and web0: 43
signals, 34 of them on the north face (din0 and two address bits) and the
rest on the west face. Its read bus is dout1 (32), addr1 (9) and csb1: 42
signals, 34 of them on the south face and 6 on the east face. wmask0 is
tied at each SRAM. The write buses come from the ingress in the west strip.
The read buses go to each channel's DFI data path in the south band. The
return data of both channels (2 x 128 bits and their handshakes) stay in
the south band, and only the readback's 64-bit beat, its select and the
Gray counters (about 75 signals) go north to the output registers.

The following table gives the demand at each channel's fullest cut, with
each read bus taking the nearest way down to the south band: the west
column's by the west strip, the middle column's by the west-middle
channel, the east column's middle-row SRAM by the middle-east channel and
its north-row SRAM by the east gap.

======================== ======================================================= ========== ===========
Channel, cut             Buses across the cut                                    Signals    Use
======================== ======================================================= ========== ===========
West-middle, south row   ch0 ram[3] read 42, control faces 16                    58         30 %
                         with the readback beat and counters (75)                133        69 %
Middle-east, south row   ch1 ram[1] read 42, control faces 16                    58         30 %
East gap, south row      ch1 ram[2] read 42, ch1 ram[0] east face 6              48         43 %
South-middle, x = 500    ch1 ram[3] and ram[0] write 68, ch0 ram[0] write 34,    136        52 %
                         ch0 ram[1] read 34
Middle-north, x = 500    ch0 ram[3] and ch1 ram[1] write 68, ch0 ram[1] write    170        65 %
                         34, segment table read 34, ch0 ram[2] read 34
======================== ======================================================= ========== ===========

The horizontal channels need met1 as well as met3: met3 alone holds 87
tracks. With the return data in the south band, the vertical channels
hold the read buses and the readback beat with room to spare; the beat may
take either middle channel. The table counts it in the west-middle one.

5. Pins
=======

Pins are placed by edge from their port names, on met3 on the west edge
and on met2 on the north and south edges, at least 2.5 um apart and 20 um
from the corners. At two tracks apart the pins bunched near their logic
and global routing overflowed along the die margin (141 % at the north
edge); at 2.5 um the worst spot fell to 117 %, and the overflow from 6,635
to 2,825 tracks. The ``mclk`` pin stands in the middle of the south edge,
with its root clock gate in the first row beside it, so that the tree
reaches both ends of the south band in the same distance. The following
table lists the edges.

======== ============================= =========================================== ======
Edge     Span of the core's side       Ports                                       Pins
======== ============================= =========================================== ======
West     whole side                    aclk, samp_*, trig_*                        264
South    0.49 to 0.51                  mclk                                        1
South    west half                     dfi0_*                                      382
South    east half                     dfi1_*                                      382
North    0.00 to 0.30 (west strip)     reg_*, rst_n, scan_*, test_mode             94
North    0.30 to 1.00                  dclk, rb_*                                  67
======== ============================= =========================================== ======

The east edge has no pins. The register pins stand over the north end of
the west strip, where the registers are placed. Every port that switches
meets a buffer first: the placement stage buffers the ports (buf_1, which
the repair resizes), and by hand ``test_mode`` and ``rst_n``, which the
port buffering leaves out. The scan inputs and outputs are buffered where
the chains are stitched.

6. Power grid
=============

The grid is made of met1 rails under the rows, met4 straps and met5 straps.
met5 is the chip's grid layer and carries no signal; its straps are the
block's supply pins (VDD, VSS). The following table lists the layers.

======== ========= ========= ========= =====================================================
Layer    Width     Pitch     Offset    Role
======== ========= ========= ========= =====================================================
met1     0.48 um   2.72 um   rows      rails of the cells
met4     1.60 um   54.40 um  13.60 um  straps between the SRAMs; sparse, since met4 carries
                                       signals
met5     3.20 um   27.20 um  13.60 um  straps over the whole core, SRAMs included
======== ========= ========= ========= =====================================================

The SRAMs have no met5, so the met5 straps cross them and land by vias on
the met4 sides of each SRAM's supply ring (vccd1, vssd1). A separate set
of met5 straps per SRAM, tried first, was left cut off from the core's
grid. Taps (sky130_fd_sc_hd__tapvpwrvgnd_1) stand every 14 um in every
row; row pieces narrower than 14 um beside an SRAM are dropped, since they
would get no tap.

7. Scan
=======

Every flop is remade as its scan twin after the floorplan (3,584
edfxtp_1 to sedfxtp_1, 3,151 dfrtp to sdfrtp, 2,925 dfxtp_1 to sdfxtp_1,
127 dfstp to sdfstp). After the first global placement each flop's clock
pin is traced back to its clock port, through buffers, inverters and
clock gates, and each domain's flops are ordered in a serpentine over
40 um stripes and cut into equal chains. No chain ends on a synchroniser's
first stage (sync_meta, or rst_meta_n of a reset synchroniser). Each scan
output is driven by a buffer at its chain's last flop. The order of every
chain is written to ``build/pnr/scan_chains.txt``.

======== =========== ============ ============= ============
Domain   Chains      Scan ports   Flops         Length
======== =========== ============ ============= ============
aclk     2           0, 1         1,389         694, 695
mclk     5           2 to 6       8,305         1,661 each
dclk     1           7            93            93
======== =========== ============ ============= ============

The split by domain is the specification's (section 9). The dclk domain
holds only the readback's output side, so its chain is short and the
longest chain, 1,661 flops, sets the shift time. A split of one aclk, six
mclk and one dclk chain would shorten it to 1,389.

The scan enable reaches all 9,787 flops. The placement repair builds its
tree (section 8.3).

8. Placement and routing
========================

8.1 Timing at placement
-----------------------

Setup slack is taken at the slow corner (ss, 100 C, 1.60 V) with wires
estimated from the placement, ideal clocks and the functional constraints.
The target at placement is the worst slack within 5 % of the period.

======== ========== ====================== ====================== =============================================
Clock    Target     After global placement After detailed         Worst path after detailed placement
                                           placement
======== ========== ====================== ====================== =============================================
mclk     -0.60 ns   +0.49 ns               +0.61 ns               reg_addr[7] to u_regs.reg_rdata[2]
aclk     -0.80 ns   +4.61 ns               +3.91 ns
dclk     -1.00 ns   -1.92 ns               +1.24 ns
======== ========== ====================== ====================== =============================================

From the clock tree on, timing is repaired and reported at both corners
(clocking document). After the post-tree repair every clock meets setup
and hold at both corners. On the global routes one crossing path, from
``u_rb.read_gray`` in the north band to its synchroniser in the south
band, misses its 12 ns bound by 1.67 ns at ss, through a small inverter
that the estimate puts on a 0.46 pF route; on the extracted wires of the
finished layout every clock meets setup and hold at both corners (section
8.2).

8.2 Routing
-----------

Signals use met1 to met4, clocks met3 and met4. The global router holds
back 20 % of each layer's tracks for the detailed router. Timing is not
repaired on the global routes (run record 003); antenna diodes are added
after them, and the detailed router mends the rest.

=================================== ==================================================
Figure                              Value
=================================== ==================================================
Global route                        no overflow; 2,366 tracks over the adjusted
                                    capacity on 1,234 gcell edges, all with free tracks
Wire length (global route)          4.96 M um
Antenna repair                      615 violations after global route, 217 diodes;
                                    then about 400 diodes and 175 jumpers in detailed
                                    route
Detailed route                      0 violations, 139 s
Setup, hold (finished layout)       mclk +0.76 / +0.20 ns at ss, +3.41 / +0.02 ns at
                                    ff; every clock meets both at both corners
Utilisation, floorplan              41.0 % (check 44 to 48)
Utilisation, placed                 53.6 % (check at most 60)
Standard-cell area, finished        524,917 um2 (no fill, decap or tap)
=================================== ==================================================

8.3 Run time
------------

The following table lists the run time of each stage at four threads.

==================== ==========
Stage                Run time
==================== ==========
1_floorplan          6 s
2_pdn                1 s
3_scan_swap          1 s
4_place_global       16 s
5_scan_stitch        3 s
6_place_detail       6 s
7_cts                30 s
8_repair             25 s
9_route_global       20 s
10_route_detail      139 s
11_finish            about 60 s (3 s to the database, then GDS and extraction)
==================== ==========

The machine was shared: the same stages took up to half as long when it
was less loaded. The ECO stage took 30 to 80 s to the database on earlier
layouts; on this one its detailed route did not close (section 8.4).

8.4 Open points
---------------

* Utilisation at the floorplan is 41.0 %, under the rule's 46 % and the
  check's 44 %, because the north band is 52.5 um deep for routing
  (section 2.1). Keeping 46 % needs the write buses and the segment
  table's buses to leave the west strip by another way.
* The SRAMs' ``dout1`` pins are limited to 27.56 fF by the kit's Liberty,
  about 100 um of wire. The middle and north rows face the horizontal
  channels, which have no rows, so their capture flops stand in the bands:
  222 ``dout1`` pins miss the limit on the routed layout of r22, in the
  router's own report at ss (section 8.5).
* SRAM inputs in the field (``addr1``, ``csb0``, ``web0``, ``din0``) are
  reached by long wires from the bands: 71 break the 1.5 ns slew limit on
  r22 (same report). The run-time SRAM Liberty copies give these pins no limit of their
  own: their ``default_max_transition`` of 0.5 ns binds output pins only,
  so the timer and the repair hold the inputs to the constraints' 1.5 ns.
  Each input pin needs ``max_transition : 0.5`` in the copies.
* The ``rb_*`` port buffers are kept out of the readback's north region
  (section 2.3); 5 ``rb_*`` ports break the slew limit on r22, and the
  global route's hot spot of the north band (x = 600 to 1,000 um) is
  theirs. Joined to the region's group they stand under their pins, and
  the hot spot went (run r29).
* The ECO stage's detailed route did not close on the layout before this
  one: with 1,076 to 1,717 cells changed, 70 to 400 violations remained
  after 38 to 49 iterations (run record 004). It was not run on this
  layout, whose stage 11 meets setup and hold without it.
* The scan enable tree has 354 buffers and inverters in 16 levels, at
  most 53 loads on a net. After routing some of its leaves in the north
  band reached 3.5 ns of slew at ss.
* The flow times on placement and global-route estimates until stage 11;
  the slew misses of the routed layout only show after extraction, where
  only the ECO stage can mend them.

8.5 Capture strips (tried, not adopted)
---------------------------------------

The plan puts each capture flop at its SRAM. Strips of rows were tried in
the horizontal channels (runs r23 to r30, run record 005):

* Three rows (8.16 um) under the south face of each SRAM above the south
  row, as wide as the SRAM, 4 to 7 um from it; the remaining 43 um of each
  channel stay routing only. Each strip starts on an unmirrored row: the
  legaliser found no place in strips that started on a mirrored one.
* The field's hard blockage leaves the strips out. The rows add 31,785
  um2, so the floorplan utilisation falls from 41.0 % to 39.2 %.
* Each SRAM's 30 to 32 capture flops are held in its strip by a region;
  with two rows the strips overflowed with the global placer's buffers.

On the one routed trial (r26) the ``dout1`` load misses fell from 222 to
40 and the SRAM input slew misses from 71 to 14, but all slew misses rose
from 186 to 522 and setup at ss fell to -3.44 ns (mclk) and -7.32 ns
(dclk). The long wire moves from behind the SRAM to behind the capture
flop, and no buffer can stand along it: the field has no other rows, and
the legaliser keeps cells outside the strips' groups out of the strips.
Without regions (r30) setup at ss stayed 3.08 ns short after repair.

The outline is therefore unchanged. A working form needs rows open to
every cell along the way from each strip to the bands (for example a
second strip on the bands' side of each horizontal channel, at the cost of
about 1.8 points of utilisation), and the ``rb_*`` port buffers in the
north region.
