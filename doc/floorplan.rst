.. ==========================================================================
.. floorplan.rst : floorplan derivation, outline to routed layout
.. ==========================================================================

==========================
Valerian-AMC floorplan
==========================

Sections 1 to 8 give outline 1.0, the floorplan of release 1.0 (layout
r76), whose settings stand in ``flow/outline_1.0.tcl``. Section 9 gives
outline 1.1, the floorplan of release 1.1 and the default, whose settings
stand in ``flow/outline_1.1.tcl``; the macro field, its rules, the power
grid and the pin rules of sections 3 to 6 hold for both. The other
settings behind every figure below are in ``flow/settings.tcl``; the
layout stages document lists the stages that apply them. Figures are from
the synthesised netlist of the frozen RTL and from layout r46 where
marked. Timing figures rest on the SRAMs' typical-only Liberty, so they
are estimates.

1. Outline
==========

1.1 Size
--------

The block is a rectangle with its long side south. Nine SRAMs stand in a
3 x 3 field. The logic lies in three bands around the field: the south
band under the DFI pins, the west strip under the sample pins and the
north band under the ``rb_*`` pins (section 2). The outline is the macro
field with its halos, plus the depth of each logic band, plus a routing
margin east of the field. The die adds a margin of about 10 um for the
pins. Sizes snap to the placement site (0.46 um) and the row (2.72 um).
The following table gives the outline.

=================== ======================= ===================================
Item                Value                   Source
=================== ======================= ===================================
Die                 2,414.08 x 1,743.52 um  core plus 22 sites and 4 rows a side
                    (4.209 mm2)
Core                2,393.84 x 1,721.76 um  5,204 sites x 633 rows
Core origin         (10.12, 10.88) um
Aspect              1.38 : 1                long side south
Field with halos    (168.72, 264.96) to     section 3
                    (2,398.54, 1,721.30) um
=================== ======================= ===================================

The outline is fixed at the RTL freeze. It was set on the synthesised
netlist of the frozen RTL: run r46, whose floorplan utilisation is
44.2 % (section 2.2).

1.2 Aspect ratio: a known deviation
-----------------------------------

The outline is 1.38 : 1 (2,414.08 x 1,743.52 um). The requirements'
specification asks for a rectangle of about 3:2 (1.5 : 1). This is a
known deviation. Its cause is the macro field and the band depths, as the
following table shows from the core's sides.

=============================== ============= =============
Part                            Width (um)    Height (um)
=============================== ============= =============
Macro field, 3 x 3 SRAMs        2,169.82      1,396.34
Halos, 30 um a side             30.00 (west)  60.00
West strip                      158.60
East gap (halo included)        35.42
South band                                    254.08
North band                                    11.34
Core                            2,393.84      1,721.76
=============================== ============= =============

* The field alone is 1.55 : 1. Each FIFO SRAM is 683.10 x 416.54 um
  (1.64 : 1), and three columns of them with two 60.26 um channels are
  wider than three rows with two 73.36 um channels are high.
* The bands and halos add 325.42 um to the field's height (23 %) and
  224.02 um to its width (10 %), so the core is 1.39 : 1 and the die
  1.38 : 1. The south band is the deepest: it holds both channels'
  schedulers, DFI data paths and write-FIFO logic and the readback's mclk
  side under the DFI pins, which fill the south edge, and needs 260.3 um
  at 46 % over the core's width (section 2.1).
* A 3:2 die of the same height (2,615.28 x 1,743.52 um) would take
  4,559,793 um2, 8.3 % over the die-area goal of 4,209,000 um2, with the
  added width as empty rows. A 3:2 die of the same area
  (2,512.67 x 1,675.11 um) would leave the south band 185.7 um deep,
  that is 62 % utilisation in the band against the target of 46 %.

2. Logic bands
==============

2.1 Band depths
---------------

The south band holds both channels' schedulers and DFI data paths under
their DFI pins, with the readback's mclk side between them. The west
strip holds the ingress, the event FIFO, the record manager and the
registers. The north band holds the readback's dclk output registers
under the ``rb_*`` pins and is a routing band west of them.

Each band's depth is its units' synthesised standard-cell area divided by
the target utilisation (46 %) and by the band's length. The south and north
bands run the full core width (2,393.84 um); the west strip runs the height
of the field with its halos (1,456.34 um). The layout's first stage prints
these figures for the netlist it reads (``1_floorplan.bands.rpt``), so a
new netlist shows at once whether a band has become too thin. The
readback's mclk side counts in the south band and its dclk side, every
flop on ``dclk``, in the north band (section 2.3). The following table
gives each band's figures for the netlist of run r46.

============ ============================================ ============ ========== ==========
Band         Units                                        Area (um2)   Needed     Given
============ ============================================ ============ ========== ==========
South        u_ch0, u_ch1: sched, dfi, wfifo logic;       286,579      260.3 um   254.1 um
             u_rb's mclk side
West strip   u_ingress, u_evfifo, u_rec, u_regs,          102,745      153.4 um   158.6 um
             reset synchronisers, clock gates
North        dclk flops (u_rb's output side,              2,327        2.1 um     11.3 um
             u_rst_sync_d)
============ ============================================ ============ ========== ==========

The south band is 6.2 um (2 %) short of its figure because each SRAM
row's top edge must lie on the 6.9 um grid (section 3.2). The north band
holds the dclk output registers and the port buffers of the north pins.
It was 52.5 um deep while the ``rb_*`` port buffers stood away from their
pins (section 2.3); with the buffers at their pins 11.3 um routes with
no violation (runs r36b to r46, run record 006).

2.2 Utilisation
---------------

Utilisation is the standard-cell area over the core less the macros and
their keep-outs. The floorplan cuts the rows at every keep-out, so the
free area is the area of the rows that remain. The following table gives
the figures of run r46.

=================================== =============== =====================================
Figure                              Value           Note
=================================== =============== =====================================
Free area (rows)                    886,615 um2     bands, north band and the two strips
Synthesised cells                   391,870 um2     44.2 % (target 46 %, check 44 to 48)
After scan, taps and repair         512,380 um2     57.8 % at placement (check at most 60)
=================================== =============== =====================================

The bands are sized at 46 % each, and the north band and the strips of
the field (section 3.3) add rows, so the whole floorplan starts at
44.2 %. A smaller outline (bands at 49 %, 46.5 % in all) failed global
routing at the readback in the south band (run r40); at 44.5 % it routed
with 12,763 tracks over the adjusted capacity (r41).

2.3 Readback regions
--------------------

During global placement the readback's mclk side (return pair, funnel
shift and buffer) is held by a placement region in the south band, and
its dclk side by a region in the north band. Both regions are found by
query: the dclk side is every flop whose clock traces to ``dclk``, the
mclk side every other cell of ``u_rb``. The legaliser keeps every cell
outside a region's group out of its box, so the regions end with global
placement: kept on, they moved the tree, repair and port buffers of the
readback's cells up to 1,700 um away (dclk leaf buffers in the south band,
1.2 ns of clock slew, run record 006). The cells then stay where global
placement put them. The following table gives the regions of run r46.

=================== ============================= ======================= ======================================
Region              Cells                         Box (um)                Rule
=================== ============================= ======================= ======================================
readback_mclk       5,727, 94,223 um2             (618.70, 90.88) to      46 % over the band's depth less the
                                                  (1,794.92, 264.96)      pin strip, centred on the core
readback_dclk       93, 2,327 um2                 (728.27, 1,721.30) to   north band from 0.30 of its width,
                                                  (2,403.96, 1,732.64)    under the ``rb_*`` pins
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
u_ch0.u_wfifo.u_ram[1].u_macro      0, 1   (198.72, 784.86)             MX
                                           (881.82, 1,201.40)
u_ch0.u_wfifo.u_ram[2].u_macro      0, 2   (198.72, 1,274.76)           MX
                                           (881.82, 1,691.30)
u_ch0.u_wfifo.u_ram[3].u_macro      1, 1   (942.08, 784.86)             MX
                                           (1,625.18, 1,201.40)
u_ch1.u_wfifo.u_ram[3].u_macro      1, 0   (942.08, 294.96)             MX
                                           (1,625.18, 711.50)
u_rec.u_segtab.u_macro              1, 2   (1,043.74, 1,293.80)         MX
                                           (1,523.52, 1,691.30)
u_ch1.u_wfifo.u_ram[0].u_macro      2, 0   (1,685.44, 294.96)           MX
                                           (2,368.54, 711.50)
u_ch1.u_wfifo.u_ram[1].u_macro      2, 1   (1,685.44, 784.86)           MX
                                           (2,368.54, 1,201.40)
u_ch1.u_wfifo.u_ram[2].u_macro      2, 2   (1,685.44, 1,274.76)         MX
                                           (2,368.54, 1,691.30)
=================================== ====== ============================ ==============

Each channel's fourth SRAM stands in the middle column. Channel 1's is in the
south row, next to its DFI logic in the east half of the south band, since
its write data already crosses the field. The segment table is read and
written by the record manager alone, at no more than one access a cycle,
so it takes the slot furthest from the south band.

3.2 Placement rules
-------------------

* Size: the FIFO SRAM (sky130_sram_2kbyte_1rw1r_32x512_8) is
  683.10 x 416.54 um, the segment table (sky130_sram_1kbyte_1rw1r_32x256_8)
  479.78 x 397.50 um. The field is 2,169.82 x 1,396.34 um.
* Orientation: all nine are mirrored about the x axis (MX), so port 1
  (dout1, clk1) faces south and port 0 (din0) north. The south faces of the
  south row open straight into the south band.
* Top edges lie 0.8 um above a multiple of 6.9 um (711.50, 1,201.40 and
  1,691.30 um), the offset that routed in this kit; 2.5 and 3.6 um
  overflowed.
* Channels: 60.26 um between columns and 73.36 um between rows. A row
  channel holds a strip of two rows (5.44 um) with a halo on either side:
  30 + 5.44 + 30 um, one row more so that the strip starts on an
  unmirrored row, and the 6.9 um grid (71 um asked, 73.36 um given).
* East gap: 35.42 um from the east column to the core's east edge, for the
  east faces' pins (addr1, csb1).
* Halo: no row within 30 um of an SRAM on any side, since every face has
  pins. The vertical channels are routing only; each row channel holds
  one strip (section 3.3): 33.78 um from the face below and 34.14 um from
  the face above in the south channel, 33.48 and 34.44 um in the north one
  (the floorplan stage's STRIP lines).
* The segment table is narrower and lower than its slot. Its slot is kept
  free of rows as a whole, so the channels run straight past it with
  161.92 um of routing room on each side.

3.3 Blockages
-------------

A hard placement blockage covers the field, channels and east gap, but
for the two strips. The rows there are already cut; the blockage also
keeps the global placer from leaving cells in the channels. Soft
blockages, 40 um deep and 20 um wider than the channel on each side, stand
at the six ends where the channels meet the bands: the two vertical
channels at the south and north bands, and the two horizontal channels at
the west strip. Buffers may still stand there.

Each row channel holds a strip of two rows across the whole field
(y = 745.28 to 750.72 um and 1,234.88 to 1,240.32 um), under a soft
blockage, so that global placement leaves it empty and only the repair's
and the tree's buffers are legalised into it. A ``dout1`` pin of the kit's
SRAM may drive 27.56 fF, about 100 um of wire, and the SRAM inputs need a
driver near them for the 1.5 ns slew limit: before the strips, 222
``dout1`` pins and 71 SRAM inputs of the middle and north rows missed
these limits (layout r22); with them none does (run record 006).

4. Channel tracks
=================

4.1 Capacity
------------

Signals use met1 to met4; met2 and met4 run north-south, met1 and met3
east-west. Track pitches are 0.34, 0.46, 0.68 and 0.92 um. One pair of
met4 supply straps crosses each vertical channel and the east gap, and
takes about four met4 tracks. The following table gives each channel's
tracks.

======================== ========= ================================= ==============
Channel                  Width     Tracks                            Total
======================== ========= ================================= ==============
West-middle (vertical)   60.26 um  131 met2, 61 met4                 192
Middle-east (vertical)   60.26 um  131 met2, 61 met4                 192
East gap (vertical)      35.42 um  77 met2, 34 met4                  111
Beside segment table     161.92 um 352 met2, 176 met4                528
South-middle (horiz.)    73.36 um  107 met3, 199 met1                306
Middle-north (horiz.)    73.36 um  107 met3, 199 met1                306
======================== ========= ================================= ==============

4.2 Buses
---------

A FIFO SRAM's write bus is din0 (32), addr0 (9), csb0 and web0: 43
signals, 34 of them on the north face (din0 and two address bits) and the
rest on the west face. Its read bus is dout1 (32), addr1 (9) and csb1: 42
signals, 34 of them on the south face (dout1 and two address bits), 6 on
the east face and 2 (addr1[8:7]) on the north face. wmask0 is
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
South-middle, x = 500    ch1 ram[3] and ram[0] write 68, ch0 ram[0] write 34,    136        44 %
                         ch0 ram[1] read 34
Middle-north, x = 500    ch0 ram[3] and ch1 ram[1] write 68, ch0 ram[1] write    170        56 %
                         34, segment table read 34, ch0 ram[2] read 34
======================== ======================================================= ========== ===========

The horizontal channels need met1 as well as met3: met3 alone holds 107
tracks. A strip's rows take the 16 met1 tracks over them. With the return
data in the south band, the vertical channels hold the read buses and the
readback beat with room to spare; the beat may take either middle
channel. The table counts it in the west-middle one.

5. Pins
=======

Pins are placed by edge from their port names, on met3 on the west edge
and on met2 on the north and south edges, at least 2.5 um apart and 20 um
from the corners. At two tracks apart the pins clustered near their logic
and global routing overflowed along the die margin (141 % at the north
edge); at 2.5 um the worst spot fell to 117 %, and the overflow from 6,635
to 2,825 tracks. The ``mclk`` pin stands in the middle 2 % of the south
edge (1,229.35 um on r46, 22.31 um east of the middle), with its root
clock gate in the first row beside it, so that the tree reaches both ends
of the south band in about the same distance. The following table lists
the edges; the integration notes, section 2, give the spans in um.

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
the chains are stitched. Before the slew repair every port buffer that
global placement left more than 100 um from its pin goes back to the pin
(178 on layout r32). The floorplan stage gives ``test_mode`` and
``rst_n`` one buf_16 each, and the repair sizes them with the rest. On
release 2.1's layout r111 ``rst_n`` meets a buf_12, and ``test_mode`` a
clkbuf_1 that drives two buffers of the repair (buf_6 and buf_8) toward
the three reset bypass muxes 1.6 mm away along the west strip.

Revision B keeps release 1.1's pins and pin order on outline 1.1. The
floorplan stage does not run the pin placer there: it draws each signal
pin with the layer and shape, in database units, that a pin file gives
(``flow/pins_1.1.txt``, written by ``scripts/pin_list.py`` from the
routed DEF of release 1.1's layout r97). The pin placer had spread each
edge's ports anew for revision B's netlist (on r100 the ``reg_*`` pins
stood from 32 to 239 um, against 156 to 766 um on r97). The floorplan
check compares every signal pin of the placed DEF with the file, as well
as with the edges above.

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

The SRAMs have no met5, so the met5 straps cross them and connect by vias
to the met4 sides of each SRAM's supply ring (vccd1, vssd1). A separate set
of met5 straps per SRAM, tried first, was left cut off from the core's
grid. Taps (sky130_fd_sc_hd__tapvpwrvgnd_1) stand every 14 um in every
row; row pieces narrower than 14 um beside an SRAM are dropped, since they
would get no tap.

7. Scan
=======

Every flop is replaced by its scan equivalent after the floorplan (4,101 edfxtp
to sedfxtp, 3,492 dfrtp to sdfrtp, 2,408 dfxtp to sdfxtp, 133 dfstp to
sdfstp; layout r46). After the first global placement each flop's clock
pin is traced back to its clock port, through buffers, inverters and
clock gates, and each domain's flops are ordered in a serpentine over
40 um stripes and cut into equal chains. No chain ends on a synchroniser's
first stage (sync_meta, or rst_meta_n of a reset synchroniser). Each scan
output is driven by a buffer at its chain's last flop. The order of every
chain is written to ``build/pnr/scan_chains.txt``. The following table
gives the chains of layout r46.

======== =========== ============ ============= ============
Domain   Chains      Scan ports   Flops         Length
======== =========== ============ ============= ============
aclk     2           0, 1         1,412         706 each
mclk     5           2 to 6       8,629         1,725 to 1,726
dclk     1           7            93            93
======== =========== ============ ============= ============

The split by domain is the specification's (section 9). The dclk domain
holds only the readback's output side, so its chain is short and the
longest chain, 1,726 flops, sets the shift time. A split of one aclk, six
mclk and one dclk chain would shorten it to 1,439.

The scan enable reaches all 10,134 flops and the clock gates. The slew
repair of the placement and repair stages builds its tree, with at most
40 loads a net, and with the case analysis on ``scan_en`` and
``test_mode`` lifted: the router's timer gives no slew to a net that case
analysis holds constant, and sign-off read up to 2.37 ns on the tree's
leaves while the repair saw none (run record 008).

8. Placement and routing
========================

8.1 Timing at placement
-----------------------

Setup slack is taken at the slow corner (ss, 100 C, 1.60 V) with wires
estimated from the placement, ideal clocks and the functional constraints.
The target at placement is the worst slack within 5 % of the period. The
following table gives the worst slack of layout r46 after each placement
stage.

======== ========== ====================== ======================
Clock    Target     After global placement After detailed
                                           placement
======== ========== ====================== ======================
mclk     -0.60 ns   +0.15 ns               +0.41 ns
aclk     -0.80 ns   +4.87 ns               +4.24 ns
dclk     -1.00 ns   +0.90 ns               +2.78 ns
======== ========== ====================== ======================

From the clock tree on, timing is repaired and reported at
both corners (clocking document). On the finished layout every clock
meets setup and hold at both corners in both modes, in sign-off's own
extraction (section 8.2).

8.2 Routing
-----------

Signals use met1 to met4, clocks met3 and met4. The global router holds
back 20 % of each layer's tracks for the detailed router. Timing is not
repaired on the global routes (run record 003); antenna diodes are added
after them, and the detailed router mends the rest. The following table
gives the figures of layout r46.

=================================== ==================================================
Figure                              Value
=================================== ==================================================
Global route                        no overflow; 180 tracks over the adjusted capacity
                                    on 180 gcell edges, all with free tracks
Antenna repair                      497 violations after global route, 263 diodes and
                                    177 repeaters; 0 left
Detailed route                      0 violations
Setup, hold (sign-off)              worst setup +0.417 ns, worst hold +0.054 ns over
                                    both modes and corners (run whole4)
Utilisation, floorplan              44.2 % (check 44 to 48)
Utilisation, placed                 57.8 % (check at most 60)
Standard-cell area, finished        522,820 um2 (no fill, decap or tap)
=================================== ==================================================

8.3 Run time
------------

In the log of ``make route`` for layout r46, at four threads, stages 1 to
11 report 68 s in all, the clock-tree stage 16 s and the detailed route
14 s; the start-up of each stage's session comes on top. The ECO stage is
not needed on this layout.

8.4 Open points
---------------

* The readback's mclk side is the most congested part of the south band:
  with the bands at 49 % its global route failed there (run r40).
* The flow times on placement and global-route estimates until stage 11;
  the router's timer and sign-off's agree on the extracted layout within
  0.1 ns of setup and 0.05 ns of hold (layouts r32 to r46), but not on
  the slew of nets held by case analysis (section 7).

9. Outline 1.1
==============

9.1 Aim
-------

Release 1.0 stands at 1.38 : 1 (section 1.2) and starts at 44.2 %
(section 2.2). Outline 1.1 brings the same netlist into the rectangle of
about 3:2 that the specification asks, with the long side south, within
the die-area goal of 4,209,000 um2, at 46 % +/- 1 point. The flow builds
it by default; its settings stand in ``flow/outline_1.1.tcl``. The macro
field, its channels, strips and halos do not change (section 3).
Sections 9.2 to 9.4 give the plan as it was reviewed (design review
document, findings R4-1 to R4-4); section 9.5 gives what was built and
why it differs.

9.2 Arrangement
---------------

The field is 2,229.82 x 1,456.34 um with its halos, that is 1.53 : 1.
At 3:2 the logic must be shared between the sides and the south in about
the field's own ratio, so the south band cannot keep both channels and
the readback's mclk side: at the 1.0 depth of 254 um the die would be
1.44 : 1 and 4.40 mm2. The readback moves into an east strip that mirrors
the west strip. The following table gives each band of the plan, sized
at 47 % from its units' synthesised area (netlist of run r46), so that
the whole, with the field's two empty buffer strips (24,300 um2 of rows),
starts at about 46 %.

============ ================================================ ========== ============ ============
Band         Units                                            Area       Extent       Depth at 47 %
============ ================================================ ========== ============ ============
South        u_ch0 and u_ch1: scheduler, DFI data path,       192,356    2,518.96 um  162.5 um
             write-FIFO logic                                 um2        (core width)
West strip   u_ingress, u_evfifo, u_rec, u_regs, reset        102,745    1,467.62 um  149.0 um
             synchronisers, clock gates                       um2        (field to
                                                                         core top)
East strip   u_rb: return pair, funnel shift, buffer, and     96,550     1,467.62 um  140.0 um
             its dclk output side                             um2
============ ================================================ ========== ============ ============

North of the field no rows stand. The 30 um halo and an 11.28 um routing
margin carry the north row's write buses from the west strip (ch0
``ram[2]``, the segment table and ch1 ``ram[2]``, about 100 signals, 130
met1 and met3 tracks in 30 um alone).

Each unit stands where the data flow puts it:

* Samples enter on the west edge. The ingress, the event FIFO and the
  record manager stay in the west strip, beside the write ports (``din0``
  on the north faces, control on the west faces) that the ingress feeds
  through the row channels.
* The DFI pins fill the south edge, channel 0's west half and channel
  1's east half. Each channel's scheduler and DFI data path stand under
  its own pins. Channel 0's SRAM read lanes for ``ram[1]`` and ``ram[2]``
  come out of the west column's row channels into the west strip.
* The readback merges both channels' return data and sends 64-bit beats
  north. In the east strip its return pair and funnel shift stand at the
  south end, next to channel 1's DFI logic, and its buffer and dclk side
  rise along the east edge to the ``rb_*`` pins, now on the north edge's
  east end (0.86 to 1.00 of its width). The beat no longer crosses the
  field.
* The registers stay at the west strip's north end under their pins
  (north edge, 0.00 to 0.30 of its width), and the segment table stays in
  the field's north-middle slot: only the record manager uses it.

9.3 Wires that the move lengthens or shortens
---------------------------------------------

The following table gives the longest wires of the arrangement, as
distances along the routing grid from the placed figures of run r77.

================================================ ============ =====================================
Wire                                             Length       Note
================================================ ============ =====================================
Channel 0 return data (128 bits and valid) to    up to        was up to 600 um; a 12 ns mclk path
the readback's return pair                       2,300 um     with about 5 ns of logic before it
Channel 1 return data to the return pair         up to
                                                 1,300 um
Readback beat (64 bits) to the dclk side         up to        was 1,460 um across the field; now
                                                 1,400 um     inside the east strip
dclk side to the ``rb_*`` pins                   under 150 um the pins stand over the strip
mclk trunk, root gate to the east strip's        2,860 um     1.0's furthest trunk register, in the
north end                                                     west strip's north end, was 2,850 um
Record manager to the readback (start address,   about        a few dozen signals, through the
trigger offset, control)                         2,500 um     south band or the row channels
================================================ ============ =====================================

9.4 Clock plan
--------------

The mclk trunk keeps its taps over the datapath registers behind the
root gate (clocking document, section 1.2), which now include the
readback's 2,449 registers in the east strip. Registers of that gate
more than 550 um above the south band get copies of the gate on the free
tree, as in 1.0; below that, channel 0's read lanes in the west strip
stay on the trunk. The trunk's subtrees are balanced against each other
as the graft's are, since the east strip's far end and the south band's
middle differ by 0.8 ns of wire. The SRAM clock pin buffers and the trim
stage are those of 1.0, with the same targets.

9.5 As built
------------

The layout of release 1.1 keeps the plan's bands and the readback in the
east strip. It differs from the plan in four points, each found at
placement or global route (run record 010 gives every attempt):

* North of the field a strip of two rows stands 30.40 um above the north
  faces, under a soft blockage, as in the row channels, in place of a
  routing margin without rows. Every strip across the field ends where
  the east strip's rows begin, so that the n-wells abut (the first
  release run, r96, failed DRC rule nwell.2a where they stood 0.46 um
  apart). Without it the segment table's ``clk0``
  pin buffer stood 30 um off and more and drove 1.59 ns of slew into the
  pin in sign-off (run r91), and the margin of 41.28 um passed the
  40 um bound (finding R4-4). The halo still carries the north row's
  write buses.
* Both write FIFOs' logic is held in the west strip, from 0.45 to 0.75 of
  its height, during global placement. Left free, channel 1's went to the
  south band's middle, 900 um from the aclk pin, and the aclk tree took
  3.0 to 3.5 ns of insertion delay (runs r77 to r80).
* The registers are left free. Held at the west strip's north end under
  their pins, their outputs ran down the strip to the schedulers and
  global routing overflowed 4,065 tracks with 482 gcell edges short of
  tracks (r83). Free, they stand beside the schedulers, 1,530 um from the
  ``reg_*`` pins: the register port's read path missed by up to
  2.3 ns at placement (r91, r92; 0.23 ns on r97, whose worst mclk path
  at placement, 0.53 ns short, was the record manager's) and meets
  timing after the repair.
* The record manager is left free too, and stands mostly in the south
  band's west half beside the schedulers that its address generators
  feed. Held in the west strip it spread channel 1's scheduler along the
  band (r86).

Channel 0's SRAM read lanes for ``ram[1]`` and ``ram[2]`` stand in the
west strip, as the plan says. The clock plan as built differs from
section 9.4 as the clocking document, section 4, gives: every register
of the datapath gate stays on the trunk, with no copy of the gate
(finding R4-3), and the trim and the repair round close the skew and
the slew on the routed layout. The following table gives the figures of
the release layout r97.

=================================== =============================================
Figure                              Value
=================================== =============================================
Die                                 2,539.20 x 1,648.32 um, 4,185,414 um2
                                    (goal at most 4,209,000 um2)
Core                                2,518.96 x 1,626.56 um (5,476 sites x 598 rows)
Aspect                              1.540 : 1, long side south
Field with halos                    (159.06, 175.26) to (2,388.88, 1,631.60) um
Bands at the floorplan              south 46.5 %, west strip 47.2 %, east strip
                                    47.1 % (depths 164.4, 148.9 and 140.2 um)
Utilisation at the floorplan        45.1 %: 391,870 um2 of synthesised cells over
                                    869,559 um2 of rows (the three buffer strips
                                    are empty then)
Over the core less macros and halos 38.5 % (1,017,355 um2)
Utilisation placed                  59.0 % (512,872 um2 with scan, taps and repair;
                                    the check's bound is 60 %)
=================================== =============================================

9.6 Spare cells
---------------

Spare cells let a later fix be made in the metal layers alone: the fix
reconnects spare gates and leaves the base layers as they are. The
detailed placement stage adds them after the readback and unit regions
are removed and before the electrical repair and legalisation. Each
cluster holds the gate kinds that ECO 1 copied and sized most often, a
few general gates (nor2, o21ai, mux2), one scan flop for a new flag, and
the tie cell of its inputs. The following table gives one cluster.

=========================== ======= ============
Cell (sky130_fd_sc_hd)      Count   Area (um2)
=========================== ======= ============
inv_2                       2       7.51
nand2_1                     1       3.75
nor2_1                      1       3.75
a21oi_1                     2       10.01
a22oi_1                     1       7.51
o21ai_1                     1       5.00
nand4_1                     1       6.26
nor4_1                      1       6.26
mux2_1                      1       11.26
buf_4                       1       7.51
sdfrtp_1                    1       31.28
conb_1 (tie cell)           1       3.75
Cluster                     14      103.85
=========================== ======= ============

The clusters take 1 % of the standard-cell area that stands at that point
of the stage, taps included, rounded to whole clusters. Each band takes a
share in proportion to its row area, and at least one cluster: the south
band, the west strip, the east strip and each of the three buffer strips
(section 9.5). On r111 that gives 50 clusters of 700 cells, 5,192.5 um2
or 1.03 % of 504,795 um2: 23 in the south band, 12 in each strip and one
in each buffer strip (r100: 49). The bands are told apart by their rows:
a row south of the SRAMs' halos lies in the south band, a row west or
east of them in a strip, and a row across the field in a buffer strip,
whose abutting rows form one strip. In each band the clusters stand evenly spaced along its
length at mid-depth, each in the two abutting rows nearest its point that
clear every hard blockage. The legaliser then moves the cells to free
sites nearby.

Every input is tied low through the cluster's tie cell, but for the
flop's ``RESET_B``, which is tied high. Outputs are left open. Cells are
named ``spare_<band>_<index>_<kind><n>`` (``spare_south_4_a21oi1``) and
their tie nets ``spare_<band>_<index>_lo`` and ``_hi``. The gates, the
tie cells and the tie nets are held (dont_touch), so that the repair
neither sizes nor removes them and puts no buffer on the tie nets. The
flops are not held, since a held flop stops the tree builder. With its
clock pin on a tie net a spare flop is a sink of no tree, and the chains
are stitched before the spares exist, so it stands on no chain: the
floorplan check and the chain-flush test leave spare flops out of their
scan counts. The stage prints one ``SPARE`` line per band and a total,
and it stops when a spare cell has been removed or legalised out of its
band.

ECO 2 (release 2.2) uses 15 of the 700 spare cells, in four clusters of
the south band beside the register file; one of them is a flop, which it
puts on an ``mclk`` chain (ECO 2 document).


10. Revision B: register port
=============================

10.1 Split
----------

Release 1.1's register block held the port's input decode, its read
multiplexer and its read-data register in one unit. Its fields fan out to
both schedulers and to the record manager, so the placer stands it beside
them in the south band, 1,530 um from the ``reg_*`` pins, and held under
the pins it overflowed global routing (section 9.5, r83). A read then
crossed the die twice in one cycle of 5.04 ns (12 ns less the 6.6 ns input
budget and 0.36 ns of uncertainty): the pins to the decode and back to the
read-data register by the schedulers, whose output then crossed again to
the pins in the next cycle's 5.04 ns. On r97 that path was 0.53 ns short
at placement, mclk's worst at ss after the repair (+0.472 ns), and ECO 1's
patch on it left +0.055 ns.

Revision B splits the block by its data flow. ``u_regport`` (117 cells,
75 registers, synthesis of the revision B RTL) holds the request, address,
write-data, acknowledgement and read-data registers, and is held at the
west strip's north end, 0.95 to 1.00 of the strip's height (the rows
nearest the ``reg_*`` pins, which release 1.1 put on the north edge from
156 to 766 um, over the west strip's corner and the field's west column,
where no logic rows stand, and which revision B keeps (section 5). The
layout r100 of release 2.0 had the pin placer's pins, from 32 to 239 um,
nearer the port's rows; run records 012 and 013 give the layouts with
release 1.1's pins). The
register file ``u_regs`` (601 cells) stays free, beside the schedulers
that use its fields. The crossings between the pins and the port
registers then have a cycle of their own, at the cost of one ``mclk``
cycle of acknowledgement (ports and registers document, section 3). A
read still crosses the die twice in one cycle: from the port's address
register to the file's read multiplexer and back to the port's read-data
register (the read return of section 10.2). On release 2.1's layout r111
that path is mclk's worst in sign-off, at +0.453 ns; run record 014 traces
where its slack went between placement and routing.

10.2 Expected slack
-------------------

The figures below are derived from r97's placed path from ``reg_addr[7]``
to ``reg_rdata[12]`` at ss (placement estimates, ideal clocks; 0.23 ns
short): a pin with its load 0.54 ns, 1,530 um of buffered wire 0.90 ns
(about 0.6 ns a millimetre), the decode and read multiplexer 3.17 ns, a
scan flop's setup 0.66 ns and its clock to output 0.70 ns. The regions
give the lengths: up to 850 um from the pins to the port's rows (the pin
at 766 um to the west strip's west side), and about 2,100 um from there
to the register file beside channel 0's scheduler. The following table
gives each path of the split against its budget.

============================== ========================================= ========== ========== ============
Path                           Stages                                    Delay      Required   Slack
============================== ========================================= ========== ========== ============
Pins to port registers         6.6 ns budget, pin 0.54, 850 um 0.51,     7.95 ns    10.98 ns   +3.0 ns
                               request decode 0.30
Port registers to pins         clock to output 0.70, 850 um 0.51,        1.51 ns    5.04 ns    +3.5 ns
                               output buffer 0.30
Port registers to register     clock to output 0.70, 2,100 um 1.26,      3.96 ns    10.98 ns   +7.0 ns
file (writes)                  write decode and enable fanout 2.0
Read return: port registers,   clock to output 0.70, 2,100 um 1.26,      6.39 ns    10.98 ns   +4.6 ns
file's multiplexer, port       decode and multiplexer 3.17, 2,100 um
registers                      1.26
Release 1.1: pins, file,       6.6 ns budget, pin 0.54, 1,530 um 0.90,   11.21 ns   10.98 ns   -0.23 ns
read-data register             decode and multiplexer 3.17                                     (r97 placed:
                                                                                               -0.23 ns)
============================== ========================================= ========== ========== ============

The output's required time is 12 ns less the 6.6 ns budget and 0.36 ns
of uncertainty; the constraints refer each port budget to a register's
clock pin, so the tree's insertion delay stands on both sides and
cancels. Every path of the split keeps about 3 ns or more at placement,
so the register port is no longer mclk's worst: on r97 the next paths
were the record manager's adders, 0.53 ns short at placement. The
flow's placement stages report the four sets as ``regport_in``,
``regport_out``, ``regport_file`` and ``regport_return`` beside each
clock's worst slack.
