.. ==========================================================================
.. floorplan.rst : floorplan derivation, outline to first placement
.. ==========================================================================

==========================
Valerian-AMC floorplan
==========================

The block is a rectangle with its long side south. Nine SRAMs stand in a
3 x 3 field in the middle. The logic lies in three bands around the field:
the south band holds both channels' schedulers and DFI data paths under
their DFI pins, the west strip holds the ingress, the event FIFO, the
record manager and the registers, and the north band holds the readback.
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
Die                 2,406.26 x 1,716.32 um  core plus 22 sites and 4 rows a side
Core                2,386.02 x 1,694.56 um  5,187 sites x 623 rows
Core origin         (10.12, 10.88) um
Aspect              1.41 : 1                long side south
Field with halos    (160.90, 182.16) to     section 3
                    (2,390.72, 1,610.90) um
=================== ======================= ===================================

2. Logic bands
==============

2.1 Band depths
---------------

Each band's depth is its units' synthesised standard-cell area divided by
the target utilisation (46 %) and by the band's length. The south and north
bands run the full core width (2,386.02 um); the west strip runs the height
of the field with its halos (1,428.74 um). The layout's first stage prints
these figures for the netlist it reads (``1_floorplan.bands.rpt``), so a
new netlist shows at once whether a band has become too thin.

============ ============================================ ============ ========== ==========
Band         Units                                        Area (um2)   Needed     Given
============ ============================================ ============ ========== ==========
South        u_ch0, u_ch1: sched, dfi, wfifo logic        189,220      172.4 um   171.3 um
West strip   u_ingress, u_evfifo, u_rec, u_regs,          99,160       150.9 um   150.8 um
             reset synchronisers, clock gates
North        u_rb                                         98,293       89.6 um    94.5 um
============ ============================================ ============ ========== ==========

The south band is 1.1 um short of its figure because each SRAM row's top
edge must lie on the 6.9 um grid (section 3.2). The next step would make it
6.9 um deeper. The north band has the spare rows instead.

2.2 Utilisation
---------------

Utilisation is the standard-cell area over the core less the macros and
their keep-outs. The floorplan cuts the rows at every keep-out, so the
free area is the area of the rows that remain.

=================================== =============== =====================================
Figure                              Value           Note
=================================== =============== =====================================
Free area (rows)                    838,656 um2
Synthesised cells                   386,934 um2     46.1 % (target 46 %, check 44 to 48)
After scan, taps and repair         595,639 um2     71.0 % at placement (check at most 60)
=================================== =============== =====================================

The scan flops add about 61,000 um2 (6.25 um2 a flop) and the taps about
16,000 um2. The placement repair adds about 130,000 um2, most of it
(109,000 um2 in global placement) to hold every net to the constraints'
0.5 ns slew limit at the slow corner. The placed figure is over its bound,
and over the 68 % that routed clean on met1 to met4 in this kit before the
clock tree and timing repair; this is open (section 8.3).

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
u_ch0.u_wfifo.u_ram[0].u_macro      0, 0   (190.90, 212.16)             MX
                                           (874.00, 628.70)
u_ch0.u_wfifo.u_ram[1].u_macro      0, 1   (190.90, 688.26)             MX
                                           (874.00, 1,104.80)
u_ch0.u_wfifo.u_ram[2].u_macro      0, 2   (190.90, 1,164.36)           MX
                                           (874.00, 1,580.90)
u_ch0.u_wfifo.u_ram[3].u_macro      1, 1   (934.26, 688.26)             MX
                                           (1,617.36, 1,104.80)
u_ch1.u_wfifo.u_ram[3].u_macro      1, 0   (934.26, 212.16)             MX
                                           (1,617.36, 628.70)
u_rec.u_segtab.u_macro              1, 2   (1,035.92, 1,183.40)         MX
                                           (1,515.70, 1,580.90)
u_ch1.u_wfifo.u_ram[0].u_macro      2, 0   (1,677.62, 212.16)           MX
                                           (2,360.72, 628.70)
u_ch1.u_wfifo.u_ram[1].u_macro      2, 1   (1,677.62, 688.26)           MX
                                           (2,360.72, 1,104.80)
u_ch1.u_wfifo.u_ram[2].u_macro      2, 2   (1,677.62, 1,164.36)         MX
                                           (2,360.72, 1,580.90)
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
* Top edges lie 0.8 um above a multiple of 6.9 um (628.70, 1,104.80 and
  1,580.90 um), the offset that routed in this kit; 2.5 and 3.6 um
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
return data of both channels (2 x 128 bits and their handshakes) go from
the south band to the readback in the north band.

The following table gives the demand at each channel's fullest cut, with
each read bus taking the nearest way down to the south band: the west
column's by the west strip, the middle column's by the west-middle
channel, the east column's middle-row SRAM by the middle-east channel and
its north-row SRAM by the east gap.

======================== ======================================================= ========== ===========
Channel, cut             Buses across the cut                                    Signals    Use
======================== ======================================================= ========== ===========
West-middle, south row   ch0 ram[3] read 42, control faces 16                    58         30 %
                         with channel 0's return data (130)                      188        98 %
Middle-east, south row   ch1 ram[1] read 42, control faces 16                    58         30 %
                         with channel 1's return data (130)                      188        98 %
East gap, south row      ch1 ram[2] read 42, ch1 ram[0] east face 6              48         43 %
South-middle, x = 500    ch1 ram[3] and ram[0] write 68, ch0 ram[0] write 34,    136        52 %
                         ch0 ram[1] read 34
Middle-north, x = 500    ch0 ram[3] and ch1 ram[1] write 68, ch0 ram[1] write    170        65 %
                         34, segment table read 34, ch0 ram[2] read 34
======================== ======================================================= ========== ===========

The horizontal channels need met1 as well as met3: met3 alone holds 87
tracks. The vertical channels hold the read buses with room to spare, but
not the return data as well. The 256 bits of return data must therefore
cross the field mostly through the west strip (327 met2 and 163 met4
tracks over its logic) and beside the segment table. This is the floorplan's
tightest point. Placing the readback's mclk side in the south band and only
its dclk side in the north band would cut the crossing to the 64-bit
readback word and the Gray counters. That changes the plan of the bands and
needs a review of its own.

5. Pins
=======

Pins are placed by edge from their port names, on met3 on the west edge
and on met2 on the north and south edges, at least 2.5 um apart and 20 um
from the corners. At two tracks apart the pins bunched near their logic
and global routing overflowed along the die margin (141 % at the north
edge); at 2.5 um the worst spot fell to 117 %, and the overflow from 6,635
to 2,825 tracks. The following table lists
the edges.

======== ============================= =========================================== ======
Edge     Span of the core's side       Ports                                       Pins
======== ============================= =========================================== ======
West     whole side                    aclk, samp_*, trig_*                        264
South    0.40 to 0.60                  mclk                                        1
South    west half                     dfi0_*                                      382
South    east half                     dfi1_*                                      382
North    0.00 to 0.30 (west strip)     reg_*, rst_n, scan_*, test_mode             94
North    0.30 to 1.00                  dclk, rb_*                                  67
======== ============================= =========================================== ======

The east edge has no pins. The register pins stand over the north end of
the west strip, where the registers are placed.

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

8. First placement
==================

8.1 Timing
----------

Setup slack is taken at the slow corner (ss, 100 C, 1.60 V) with wires
estimated from the placement, ideal clocks and the functional constraints.
The target at placement is the worst slack within 5 % of the period.

======== ========== ====================== ====================== =============================================
Clock    Target     After global placement After detailed         Worst path after detailed placement
                                           placement
======== ========== ====================== ====================== =============================================
mclk     -0.60 ns   +0.07 ns               +0.07 ns               u_ch1.u_dfi.rd_pending[0] to u_rec.pos_mask
aclk     -0.80 ns   +1.27 ns               +1.13 ns
dclk     -1.00 ns   +3.41 ns               +2.14 ns
======== ========== ====================== ====================== =============================================

The worst mclk path runs from channel 1's DFI data path in the east half of
the south band, through the channel's busy flag, to the record manager in
the west strip: about 2.2 mm, which costs some 4 ns of buffers. Channel 1's
busy flag is the longest control path of the floorplan; a register at the
record manager's end would take it off the critical path.

8.2 Run time
------------

The following table lists the run time of each stage at four threads.

==================== ==========
Stage                Run time
==================== ==========
1_floorplan          2 s
2_pdn                1 s
3_scan_swap          1 s
4_place_global       17 s
5_scan_stitch        2 s
6_place_detail       13 s
==================== ==========

8.3 Open points
---------------

* Utilisation at placement is 71.0 %, over the 60 % bound, because of the
  buffers for the 0.5 ns slew limit (section 2.2).
* A trial global route of the placed design, with every layer's capacity
  cut by 20 %, overflowed 15,181 tracks, and 10.6 % of the die asked for
  more than detailed routing can fill. The fullest areas are the
  south-west corner, where the sample pins, the ingress and channel 0's
  DFI pins meet, and the west half of the north band, where the readback
  and the return data meet (section 4.2).
* The scan enable tree has 915 buffers and inverters in 20 levels, at
  most 23 loads on a net.
