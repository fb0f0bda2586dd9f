.. ==========================================================================
.. integration.rst : notes for the chip's integration of the block
.. ==========================================================================

=================================
Valerian-AMC integration notes
=================================

1. Outline
==========

``valerian_amc`` is a flat hard block with nine SRAM macros inside.
Revision B (release 2.1), like release 1.1, builds it on outline 1.1,
the rectangle of about 3:2 that the specification asks (floorplan
document, section 9). The following table gives its outline, read from
the routed DEF of layout r111, which the release run of release 2.1
built (``build/pnr/final.def`` of ``make signoff`` from a clean checkout
at commit 621bef5). Release 1.1's layout r97 and release 2.0's
layout r100 have the same outline.

=================== ============================ ==============================
Item                Value                        Note
=================== ============================ ==============================
Die                 2,539.20 x 1,648.32 um       4.185 mm2, long side south
Aspect              1.540 : 1                    within the floorplan check's
                                                 1.45 to 1.55 : 1
Core                2,518.96 x 1,626.56 um       origin (10.12, 10.88) um;
                                                 5,476 sites x 598 rows
Layers used         li1 to met5                  signals on met1 to met4;
                                                 met5 carries supply only
=================== ============================ ==============================

All positions in these notes count from the die's lower-left corner with
the block unrotated (R0). The abstract view obstructs li1 to met5 over
the whole die, so the chip routes no wire across the block: it meets the
block only at the signal pins on the die edge and at the met5 supply
pins (section 3).

Release 1.0 (layout r76) stood at 2,414.08 x 1,743.52 um, 1.38 : 1. A
chip that planned for it must take the new die, pins and supply straps
of these notes.

2. Pins
=======

2.1 Rule
--------

Revision B keeps release 1.1's pins and pin order. Its floorplan stage
draws every signal pin with the layer and shape that release 1.1's
routed layout r97 has, in database units, from a pin file written from
r97's DEF (floorplan document, section 5); the floorplan check compares
each pin of the placed layout with that file. The rule by which release
1.1 placed them still bounds them: met3 on the west edge, met2 on the
north and south edges, at least 2.5 um apart and at least 20 um from the
core's corners, each port group inside a span of its edge. The east edge
has no pins.

The following table gives each port group's edge and layer, the span
that the rule allows on outline 1.1, and the span that the pins take on
layout r111, the same as on r97. Positions are pin centres along the
edge: x on the north and south edges, y on the west edge. The
``reg_*``, ``rst_n``, ``test_mode`` and ``scan_*`` pins take 0.00 to
0.30 of the north edge's width, at its west end; ``dclk`` and the
``rb_*`` pins take 0.86 to 1.00, at its east end. The last column is
read from the routed DEF of the release run (``build/pnr/final.def``);
the abstract view gives every pin's exact place.

============================ ===== ====== ===== ====================== ======================
Ports                        Pins  Edge   Layer Span allowed (um)      Span on r111 and r97
                                                                       (um)
============================ ===== ====== ===== ====================== ======================
``aclk``                     1     West   met3  30.88 to 1,617.44      978.18
``samp_*``                   257   West   met3  30.88 to 1,617.44      548.42 to 1,617.38
``trig_*``                   6     West   met3  30.88 to 1,617.44      347.14 to 828.58
``mclk``                     1     South  met2  1,244.41 to 1,294.79   1,245.91
``dfi0_*``                   382   South  met2  30.12 to 1,269.60      31.51 to 1,267.99
``dfi1_*``                   382   South  met2  1,269.60 to 2,509.08   1,270.75 to 2,474.11
``reg_*``                    75    North  met2  30.12 to 765.81        155.71 to 765.67
``rst_n``                    1     North  met2  30.12 to 765.81        503.47
``test_mode``                1     North  met2  30.12 to 765.81        500.71
``scan_*`` (in, out, en)     17    North  met2  30.12 to 765.81        31.51 to 119.83
``dclk``                     1     North  met2  2,176.43 to 2,509.08   2,388.55
``rb_*``                     66    North  met2  2,176.43 to 2,509.08   2,325.07 to 2,507.23
============================ ===== ====== ===== ====================== ======================

From west to east the north edge's west end holds 17 ``scan_*`` pins
(31.51 to 119.83 um), 3 ``reg_*`` pins (155.71 to 202.63 um),
``test_mode`` (500.71 um), ``rst_n`` (503.47 um) and 72 ``reg_*`` pins
(569.71 to 765.67 um), as on r97.

The 1,190 signal pins are met3 rectangles of 0.80 x 0.30 um that touch
the west edge, and met2 rectangles of 0.14 x 0.485 um that touch the
north or south edge. The closest pins stand 2.72 um apart on met3 and
2.76 um apart on met2. The abstract view gives each pin's antenna
figures.

2.2 Drivers and loads
---------------------

The block is timed with every input, clock ports included, driven by a
sky130_fd_sc_hd__buf_4 and every output loaded with 10 fF. Each input
that switches meets a buffer inside the block first; ``test_mode`` and
``rst_n`` each drive a single cell. The floorplan document, section 5,
gives a buf_16 for each, but the routed netlist of r111 has a clkbuf_1
on ``test_mode`` and a buf_12 on ``rst_n`` (r97: a buf_2 and a buf_12).

3. Supplies
===========

3.1 Grid
--------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.80 V nominal
(1.60 V at ss, 1.95 V at ff). The SRAMs' ``vccd1`` and ``vssd1`` are joined
to them inside the block. The following table gives the block's grid
(floorplan document, section 6).

======== ============ ========= ========================== =================================
Layer    Direction    Width     Pitch                      Extent
======== ============ ========= ========================== =================================
met1     east-west    0.48 um   2.72 um (rows)             rails of the cell rows
met4     north-south  1.60 um   54.40 um a net; VDD and    bands and channels; none over
                                VSS 27.20 um apart         the SRAMs
met5     east-west    3.20 um   27.20 um a net; VDD and    the whole core width, SRAMs
                                VSS 13.60 um apart         included; these straps are the
                                                           supply pins
======== ============ ========= ========================== =================================

The supply pins are the met5 straps, 59 of ``VDD`` and 60 of ``VSS``, each
from x = 10.12 to 2,529.08 um. Their centres lie at
y = 24.48 + 27.20 k um for ``VSS``, k = 0 to 59, and at
y = 38.08 + 27.20 k um for ``VDD``, k = 0 to 58 (layout r111, read from
its DEF, the same as on r97 and r100; the rule of the floorplan
document, section 6, sets them).

3.2 How the chip feeds the straps
---------------------------------

* The chip connects to the block's supply on met5 only, on the pin shapes
  of the straps. The abstract obstructs every other place on met5 over
  the die, so the chip's met5 straps over the block lie on the block's
  strap tracks: the same y and net, within the pin's 3.20 um width.
* The block's met4 straps and met1 rails take their current from the met5
  straps through the block's own vias. The chip makes no connection to
  them, and its met4 does not enter the block, where met4 carries the
  block's signals.
* The straps end 10.12 um inside the die's west and east edges. The
  layout holds no met5 in that margin (r111), but the abstract obstructs
  it, so a chip that places the block by its abstract cannot join the
  straps from the side.

3.3 IR drop and the feed it assumes
-----------------------------------

The chip's bump map is not known. The block's IR figure therefore rests
on an assumed feed, and holds only for a chip that gives the block that
feed.

* Sign-off's IR check (release run, layout r111) found a static drop of
  0.037 % (0.66 mV) on ``VDD`` and 0.042 % (0.76 mV) on ``VSS``, against
  the limit of 3 % a rail (the check's items in the run's
  ``report.json``, and its reports
  ``build/signoff/valerian_amc/ir/VDD.log`` and ``VSS.log``).
* Assumed feed: each net held at an ideal supply over all its met5 pin
  shapes, 59 of ``VDD`` and 60 of ``VSS``, that is every met5 strap at the
  supply along its whole length.
* Load: the full-load window of the workload at tt, 176.2 mW (sign-off's
  power check, release run of r111), with each SRAM at 7 mW. The SRAMs'
  power is only what their Liberty and those 7 mW state, so the figure
  is an estimate.
* A chip that feeds fewer straps, or feeds them only at some points, adds
  the drop along the straps, and the drop in its own grid, to these
  figures. Once the bump map is known, the block's drop is to be measured
  again with the chip's feed points.

The full-load power of 176.2 mW draws about 98 mA at 1.80 V (release
run of r111, tt; glitch power is left out, since the activity comes from
a run without cell delays).

4. Clocks
=========

4.1 Clock ports
---------------

The following table lists the block's clocks. They are mutually
asynchronous. Every crossing inside the block is synchronised, and no
arc from a port crosses from one clock to another, so the chip declares
the three clocks asynchronous to each other and times no path between
them at the block's boundary.

======= ========= ========== ====== =====================================
Clock   Period    Frequency  Edge   Source
======= ========= ========== ====== =====================================
mclk    12.0 ns   83.33 MHz  South  the two DDR3 PHYs (DDR3 at 667 MT/s,
                                    1:4)
aclk    16.0 ns   62.5 MHz   West   the ADC deserialiser
dclk    20.0 ns   50.0 MHz   North  the display processor
======= ========= ========== ====== =====================================

In the scan shift mode all three run at 40.0 ns (25 MHz), in phase
(section 9).

The block's constraints take 3 % of each period as setup uncertainty and
50 ps as hold uncertainty, with an on-chip variation of 5 % early and
late on cells and nets and 10 % on the SRAMs. A clock whose jitter at
the block's pin exceeds that uncertainty lies outside what the block was
timed for.

4.2 Arrival at the registers
----------------------------

The following table gives each clock's arrival inside the block on
layout r111 (``make clock-report`` on the last stage's extracted
parasitics in the release run, ``build/pnr/clock_report.ss.txt`` and
``clock_report.ff.txt``; the clocking document, section 5.3). The mean
is over the flops outside the skew schedule; the latest, the insertion
delay, is over every sink.

======== ============ ============ ============ ============
Clock    Mean at ss   Latest at ss Mean at ff   Latest at ff
======== ============ ============ ============ ============
mclk     3.166 ns     3.371 ns     1.131 ns     1.230 ns
aclk     2.760 ns     2.828 ns     1.017 ns     1.049 ns
dclk     0.720 ns     0.723 ns     0.284 ns     0.286 ns
======== ============ ============ ============ ============

* The port budgets (section 5) count from the mean arrival at the
  registers.
* These arrivals hold the block's assumed driver, a buf_4 on each clock
  port, and the 5 % late derate. The chip balances against the timing
  models' clock tree delay instead (section 10.3, which says why the two
  differ).
* Every domain meets the 3.5 ns insertion limit at both corners (r111).
* Against r97 the aclk mean at ss is 0.272 ns earlier (3.032 ns on r97)
  and the mclk mean 0.278 ns later (2.888 ns). Against release 2.0's r100
  the mclk mean at ss is 0.234 ns later (2.932 ns); on release 1.1's pins
  the mclk trunk takes three driver levels (clocking document,
  section 5.1).

4.3 Skew schedule
-----------------

Inside the block a skew schedule moves the clock arrival of a few groups
of pins away from the mean: the SRAM clock pins and the flops that
capture the SRAMs' read data. The following table repeats the schedule
as built on r111 (the clocking document, sections 2.2 and 5.3): each
group, its pins, its reason, its target, and its achieved offset from
the domain's mean and absolute arrival, as the range over its pins. The
offsets are the clock report's; the absolute arrivals were timed on the
clock report's inputs.

=============== ===== ============================ ======== ==================== ==================== ==================== ====================
Group           Clock Pins and reason              Target   Offset at ss         Arrival at ss        Offset at ff         Arrival at ff
=============== ===== ============================ ======== ==================== ==================== ==================== ====================
fifo_read       mclk  FIFO SRAM clk1 (8): an early -0.15 ns -0.252 to -0.036 ns  2.914 to 3.130 ns    -0.109 to -0.049 ns  1.021 to 1.081 ns
                      read clock gives the
                      half-period read more time
segtab_clock    mclk  segment table clk0, clk1:    -0.15 ns -0.265 to -0.162 ns  2.901 to 3.004 ns    -0.115 to -0.055 ns  1.015 to 1.076 ns
                      as above
fifo_capture    mclk  flops capturing FIFO dout1   +0.10 ns -0.031 to +0.168 ns  3.135 to 3.334 ns    -0.028 to +0.057 ns  1.103 to 1.187 ns
                      (256): a later capture edge
                      gives the read more time
segtab_capture  mclk  flops capturing segment      +0.10 ns +0.034 to +0.189 ns  3.200 to 3.355 ns    +0.023 to +0.095 ns  1.153 to 1.225 ns
                      table dout1 (30): as above
fifo_write      aclk  FIFO SRAM clk0 (8): at the    0.00 ns -0.128 to +0.068 ns  2.632 to 2.828 ns    -0.077 to +0.032 ns  0.940 to 1.049 ns
                      mean; a late clock would
                      take the pins' hold
=============== ===== ============================ ======== ==================== ==================== ==================== ====================

For the chip:

* No port register is in a scheduled group. Port registers stay in the
  balanced tree at the mean arrival, so the schedule changes neither the
  port budgets nor the arcs of the timing models.
* The scheduled offsets are internal paths, timed in the block's own
  sign-off. The chip takes no action for them.
* The chip balances against the models' clock tree delays (section
  10.3), not against a scheduled pin.

5. Port budgets
===============

Each port's budget is the share of its clock's period that the chip may
use outside the block, in both modes, counted from the mean clock arrival
at the block's registers. The block meets its own paths in the rest of
the period. The smallest outside delay is 0 ns for hold. The following
table gives the budgets.

=============================== ====== ======= ================ ================
Ports                           Clock  Share   Function (ns)    Shift, 40 ns (ns)
=============================== ====== ======= ================ ================
``samp_*`` in                   aclk   40 %    6.4              16.0
``trig_*`` in                   aclk   50 %    8.0              20.0
``dfi0_*``, ``dfi1_*`` in, out  mclk   45 %    5.4              18.0
``rb_*`` in, out                dclk   35 %    7.0              14.0
``reg_*`` in, out               mclk   55 %    6.6              22.0
``scan_in``, ``scan_out`` [0:1] aclk   55 %    8.8              22.0
``scan_in``, ``scan_out`` [2:6] mclk   55 %    6.6              22.0
``scan_in``, ``scan_out`` [7]   dclk   55 %    11.0             22.0
=============================== ====== ======= ================ ================

``scan_en`` and ``test_mode`` carry a budget of 55 % of ``mclk`` in the
constraints, but case analysis holds both constant in each mode, so no
path from them is timed, in the block or in the models (section 9).
``rst_n`` is asynchronous (section 6).

6. Reset
========

``rst_n`` is asynchronous and active low, and is the block's only reset
input. Each domain has a two-stage synchroniser on its free-running
clock. The sequence from power-up is:

1. Run ``aclk``, ``mclk`` and ``dclk``. Hold ``scan_en`` = 0 and
   ``test_mode`` = 0.
2. Drive ``rst_n`` low. Assertion reaches every domain at once.
3. Release ``rst_n``. Each domain leaves reset two of its own clock edges
   later. A domain whose clock is stopped stays in reset until its clock
   runs.
4. The segment table is cleared in 256 ``mclk`` cycles (STATUS.clearing
   = 1). STATUS.stopped then reads 1.
5. Bring up the DRAM over the register port (section 7.3).
6. Start records and readbacks (ports and registers document, section 6).

The ports and registers document, section 7, gives the outputs while a
domain is in reset: in ``mclk`` every DFI command is a deselect and
``dfiN_reset_n``, ``dfiN_cke`` and ``reg_ack`` are 0; in ``dclk``
``rb_valid`` is 0.

The block's constraints bound every path from ``rst_n`` to 12.0 ns, the
shortest period, and check no removal. The timing models carry
setup arcs from ``rst_n`` to each clock, from the synchronisers' clears;
a release that misses them is taken up by the synchronisers, so the chip
may leave the release of ``rst_n`` untimed, as the block's constraints do.

With ``test_mode`` = 1, ``rst_n`` drives every register's reset directly;
the tester holds it high while shifting.

7. DFI and PHY
==============

7.1 Conventions
---------------

Each channel's DFI port is DFI 3.1 at a 1:4 frequency ratio. Each vector
packs the four phases of one ``mclk`` cycle, phase 0 first, where phase
0 is the earliest DRAM clock (tCK = 3 ns). Commands use fixed phases,
write data go out on the same phases as ``wrdata_en`` (tphy_wrdata = 0),
``wrdata_mask`` is constant 0, and read data are taken on any phases
where ``rddata_valid`` is 1, in command order. The ports and registers
document, section 5, gives the commands, the address mapping and the
data order.

7.2 Timing parameters
---------------------

The following table gives the DFI timing parameters and their register
fields. All count DRAM clocks (phases) and are set from the PHY's data
sheet while DFI_CTRL.sched_en = 0.

============= ============== ====== ================== =========================================
Parameter     Field          Reset  Range in use       Meaning in the block
============= ============== ====== ================== =========================================
tphy_wrlat    DFI_T[4:0]     8      4 to 16            WR command to the first ``wrdata_en``
                                                       phase; values outside act as the nearest
                                                       end
trddata_en    DFI_T[12:8]    8      3 to 31            RD command to the first ``rddata_en``
                                                       phase; values under 3 act as 3
tphy_rdlat    DFI_T[20:16]   24     0 to 31            the longest the PHY takes from
                                                       ``rddata_en`` to ``rddata_valid``; held
                                                       for software, the block does not use it
                                                       and takes read data whenever
                                                       ``rddata_valid`` is 1
tphy_wrdata   none           0      0                  write data on the ``wrdata_en`` phases
============= ============== ====== ================== =========================================

The DRAM timing parameters (CL, CWL, tRCD, tRP, tRAS, tRC, tWR, tWTR,
tRTP, tRRD, tFAW, tRFC, tREFI) are fields of DRAM_T0 to DRAM_T2, also in
DRAM clocks, with reset values of the DDR3-800 set at tCK = 3 ns. The
ports and registers document, section 6.1, gives their fields. The block
supports timing sets with tRAS <= tRCD + CWL + 4 + tWR and with
tRTP + tRP >= 4, which every DDR3 speed bin at tCK 3 ns meets. A write
run's auto-precharge relies on the first, since a WRA can follow its ACT
by tRCD and JEDEC gives the tRAS lockout for reads only. A direct
command's wait for read data relies on the second (ports and registers
document, section 6.2).

Once sched_en has been cleared, runs decided before it fell still issue
their commands and data. A timing write must act no sooner than the
number of ``mclk`` cycles that the ports and registers document, section
6.2, derives from the timing fields (42 at the reset values), counted
from the edge at which the DFI_CTRL write that clears sched_en acts. An
earlier timing write is not supported.

7.3 DRAM bring-up
-----------------

Software brings the DRAM up over the register port while
DFI_CTRL.sched_en = 0. The top-level bench runs these steps, in this
order, on both channels at once:

1. Wait for STATUS.stopped = 1 and STATUS.clearing = 0.
2. Write DRAM_T0, DRAM_T1, DRAM_T2 and DFI_T.
3. Set DFI_CTRL.reset_n and DFI_CTRL.cke. The bits drive
   ``dfiN_reset_n`` and ``dfiN_cke`` on all phases; the block times none
   of the JEDEC power-up waits between them, which software keeps.
4. Set DFI_CTRL.init_start, wait until both bits of
   STATUS.init_complete (one a channel) are 1, then clear init_start.
5. Issue the mode-register writes (MR2, MR3, MR1, MR0) and the ZQ
   calibration through DCMD, each once STATUS.dcmd_busy = 0. The block
   holds each command until its channel has no run, write data, read
   return, write recovery, precharge or tRFC left and sends it in the
   slot that the ports and registers document, section 6.2, gives. On
   the idle channels of bring-up that slot begins two edges after the
   edge at which the write acts. dcmd_busy stays 1 until the command has
   gone out. JEDEC's waits after a command (tMRD, tMOD, tZQinit) are
   software's.
6. Set DFI_CTRL.sched_en (and odt_en where the board needs ODT). Refresh
   and traffic start.

DRAM_T0 to DFI_T and DCMD act only while sched_en = 0 (ports and
registers document, section 6.2). To send a DCMD in service, software
clears sched_en and writes DCMD, which waits in the block as in step 5.
To change timings in service, it also waits the cycles of section 7.2
after clearing sched_en.

8. Registers
============

The register port runs on ``mclk``: a request is held until its one-cycle
``reg_ack``, which comes in the second cycle after the edge that takes the
request, so at most one access is served every three cycles. Release 1.1
acknowledged one cycle sooner; a master that waits for ``reg_ack``, as
the protocol asks, needs no change, and one that counts cycles must count
one more. The ports and registers document gives the protocol in section
3, the register map in section 6.1 and the rules where requests meet in
section 6.2, where a second DCMD write to idle channels at the fastest
rate is accepted.

9. Test
=======

The block has full scan, with eight chains by clock domain. The following
table gives the chains of layout r111 (DFT document, section 1; the
stitch stage's ``build/pnr/scan_chains.txt`` of the release run). On
outline 1.1 each chain ends at the end nearer its scan output pin.

========= ======== ================ ================= ==========
Chain     Domain   Input            Output            Length
========= ======== ================ ================= ==========
0, 1      aclk     scan_in[0:1]     scan_out[0:1]     706 each
2, 4      mclk     scan_in[2, 4]    scan_out[2, 4]    1,734 each
3, 5, 6   mclk     scan_in[3, 5, 6] scan_out[3, 5, 6] 1,735 each
7         dclk     scan_in[7]       scan_out[7]       93
========= ======== ================ ================= ==========

* 10,178 scan flops in all, each on the rising edge of its clock (r97:
  10,134). The 50 spare flops are on no chain.
* Shift: ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` held high, and all
  three clocks at 40.0 ns (25 MHz), in phase. A load of the longest chain
  takes 1,735 x 40 ns = 69.40 us (r111).
* Capture: ``scan_en`` = 0 with ``test_mode`` = 1.
* ``scan_en`` also drives the test enable of every clock gate (272 gate
  cells in the routed netlist of r111), so every gate passes its clock in
  shift. ``test_mode`` = 1 passes ``rst_n`` straight to the registers.
* The block times no path from ``scan_en`` or ``test_mode``: its
  constraints hold both by case analysis. The chip changes them while the
  clocks are stopped, or times their paths to the block's loads itself.
* The crossings keep their exceptions in the shift mode: no hold check
  from one clock to another. Pattern generation captures one domain at a
  time, or masks the flops that capture across domains.
* The SRAMs are not in the chains, and their read data reach capture
  flops. The segment table's 30 capture flops are known only after the
  table clear that follows a reset (256 ``mclk`` cycles with ``scan_en``
  = 0); the write FIFOs' capture flops are known only after the memories
  are written. Pattern generation clears or writes them first, or masks
  those flops (DFT document, section 4).
* The chain-flush test passes on the routed netlist of r111 (``make
  scan-flush`` in the release run, ``build/checks/scan_flush.log``; DFT
  document, section 3).

10. Hand-off views
==================

10.1 Files
----------

``make handoff`` writes the block's views for the chip into
``build/handoff`` from the routed layout in ``build/pnr``, and then checks
them (section 10.4). It does not rebuild the layout: ``make route`` comes
first. It removes old views first, so no view of an earlier layout is
left behind; views whose checks fail stay in ``build/handoff``. The
release run ends with ``make handoff`` on r111. The following table lists
the views, with the size of each as that run wrote it (the check's lines
in its log).

=================================== ============================================ ==============
File                                Content                                      Bytes on r111
=================================== ============================================ ==============
``valerian_amc.gds``                Layout, SRAM GDS merged, pin shapes on       91,679,782
                                    datatypes 16 and 20
``valerian_amc.lef``                Abstract: the die outline, every port's      556,807
                                    pin shapes with antenna figures, ``VDD``
                                    and ``VSS`` on met5, and an obstruction
                                    over the whole die on li1 to met5
``valerian_amc_ss_100C_1v60.lib``   Timing model at ss, 100 C, 1.60 V, on the    2,813,740
                                    max-rule parasitics
``valerian_amc_tt_025C_1v80.lib``   Timing model at tt, 25 C, 1.80 V, on the     3,270,807
                                    nominal-rule parasitics
``valerian_amc_ff_n40C_1v95.lib``   Timing model at ff, -40 C, 1.95 V, on the    3,282,425
                                    min-rule parasitics
``valerian_amc.v``                  Routed netlist, without fill and tap cells   7,400,458
``valerian_amc.ss.spef``            Parasitics, max rules (from the layout       98,001,451
                                    stages)
``valerian_amc.tt.spef``            Parasitics, nominal rules (extracted for     94,576,825
                                    the hand-off; the layout stages extract ss
                                    and ff only)
``valerian_amc.ff.spef``            Parasitics, min rules (from the layout       90,569,680
                                    stages)
``sdc/valerian_amc_func.sdc``       Constraints of the functional mode as        495,306
                                    the timer holds them on the routed
                                    layout at ss (section 10.3)
``sdc/valerian_amc_shift.sdc``      Constraints of the shift mode, written       496,490
                                    in the same way
=================================== ============================================ ==============

The GDS, the netlist and the ss and ff parasitics are copies of the
layout's ``final.gds``, ``final.v``, ``13_eco.ss.spef`` and
``13_eco.ff.spef``. The step logs (``ss.log``, ``tt.log``, ``ff.log``,
``func.log`` and ``shift.log``) and the check logs of section 10.4 stand
beside the views.

10.2 Timing models
------------------

Each timing model is written in a session of its own corner: the kit's
cell Liberty of that corner, the SRAMs' typical Liberty, that corner's
parasitics and the views constraints. With several corners loaded in one
session, the fast model took the slow corner's clock-to-output delays.

A model holds, for each port, its setup and hold checks or its
clock-to-output arcs; for each clock port, its clock tree delay, its
minimum period and its minimum pulse width; and the pin capacitances and
limits. It leaves out:

* The crossings' exceptions. The constraints' bounds and false paths
  from one clock to another are not in the models, so the paths across
  clocks inside the block are not in them either; the block's own
  sign-off times them.
* Timing of the SRAMs at ss and ff. The kit has a typical Liberty only
  for the SRAMs; every model reads it, with the constraints' 10 % derate.
  Figures that rest on an SRAM path, such as the minimum period where an
  SRAM path sets it, are estimates at every corner.
* The boundary's driving cells. The views constraints are the functional
  ones without the ``set_driving_cell`` lines, since the chip brings its
  own drivers.
* The shift mode. The models are written in the functional mode; the
  scan ports' arcs in them are those of the functional constraints.
  ``scan_en`` and ``test_mode`` have no arcs (section 9).
* The 32 outputs ``dfi0_wrdata_mask`` and ``dfi1_wrdata_mask``, which are
  constant 0 and have no arc.

10.3 Use at the chip
--------------------

* Load each model only in its own corner of the chip's analysis: the ss
  model with the chip's ss cells and max-rule parasitics, the tt model
  with tt, the ff model with ff and min rules. One corner's model is
  never used at another corner, for hold least of all.
* Where the chip times the block flat instead, it reads the routed
  netlist, the SPEF of the same corner, the kit's cell Liberty of that
  corner, the SRAMs' typical Liberty, and the hand-off constraints of
  each mode (section 10.1).
* The hand-off constraints need no script. The block's own constraints
  take their port budgets from a script of the sign-off command, which
  only that command's install holds. ``make handoff`` reads them at ss
  after the routed parasitics, in the order that sign-off reads them,
  and writes them back with the timer's own writer. Each port delay then stands against a
  reference pin, one register clock pin a clock.
* On layout r111 the reference pins are the clock pins of
  ``u_rb.slot[6][125]`` on ``mclk``, ``u_evfifo.entry[4][30]`` on
  ``aclk`` and ``u_rb.rb_data[46]`` on ``dclk`` (the hand-off constraints
  of section 10.1, both modes). They arrive at ss at 3.169 ns, 2.760 ns
  and 0.720 ns, within 3 ps of each clock's mean arrival (section 4.2; a
  timing report on r111 with the clock report's inputs).
* The reference pins are chosen at ss. On layout r76 the block's own
  constraints chose other pins at ff, and the worst setup slack moved by
  up to 7 ps: at ff it was 3.656 ns on ``mclk`` with the hand-off
  constraints and 3.663 ns with the block's own, and 6.035 ns and
  6.038 ns on ``aclk``, with the same hold slacks. This comparison at ff
  was not repeated on r97, r100 or r111.

The clock tree delay of each clock port is a table over the slew at the
clock pin. The following table gives the largest value of each rising
max_clock_tree_path table (hand-off of layout r111, section 10.1,
``build/handoff/check.log``).

======== ========= ========= =========
Clock    ss (ns)   tt (ns)   ff (ns)
======== ========= ========= =========
``mclk`` 3.692     2.006     1.233
``aclk`` 3.126     1.709     1.041
``dclk`` 1.084     0.576     0.304
======== ========= ========= =========

The chip balances against the models' clock tree delay, read at the
slew that its own clock driver gives at the block's clock pin. Its timer
and tree builder read the table at that slew and add the chip's own
derates. It does not balance against the largest value of the table,
nor against the latest arrival of section 4.2. The two figures hold
different conditions at the clock pin. The following table sets them
side by side, with the table's values at two other slews.

========================================= ========= ========== ======================
Figure (``mclk``, ss, layout r111)        Value     Pin slew   Driver, derate
========================================= ========= ========== ======================
Latest arrival, ``make clock-report``     3.371 ns  0.069 ns   buf_4, 5 % late
Model clock tree delay, largest value     3.692 ns  1.4996 ns  none, none
Model clock tree delay at the same slew   3.167 ns  0.069 ns   none, none
Model clock tree delay at no slew         3.137 ns  0 ns       none, none
========================================= ========= ========== ======================

* The latest arrival comes from the clock report of the release run
  (section 4.2, ``build/pnr/clock_report.ss.txt``). It ends at the
  scheduler's DCMD word register ``u_ch0.u_sched.dcmd_word_q[11]``,
  behind a clock gate and its buffer. The report reads the functional
  constraints, in which a buf_4 with an input transition of 0 ns drives
  the ``mclk`` port. That gives 0.069 ns of slew at the pin and
  0.046 ns of delay ahead of it (a timing report on r111 with the clock
  report's inputs). Every delay carries the 5 % late derate.
* On r111 the ``mclk`` port drives the root gate ``u_cg_mdp`` and a
  clkbuf_4, the balance pad ahead of the free tree's root that the trim
  left of the two (clocking document, section 1.4). The timing models give the pin
  0.010 pF, as on r97 (r100: 0.016 pF).
* The model's values are the rising max_clock_tree_path table of
  ``mclk`` in ``valerian_amc_ss_100C_1v60.lib`` of section 10.1. Its
  index runs over the slew at the pin, from 0 to 1.4996 ns. The model
  has no driver and holds no derate. The table rises from 3.137 ns at
  0 ns to 3.692 ns at 1.4996 ns, the last point of the index, just under
  the block's 1.5 ns slew limit. The falling table ends at 3.698 ns, and
  the min_clock_tree_path tables run from 2.404 to 3.160 ns.
* At the clock report's 0.069 ns the table gives 3.167 ns, read between
  its points at 0.028 and 0.079 ns. With the 5 % derate that is
  3.325 ns, and with the buf_4's 0.046 ns it is the clock report's
  3.371 ns.
* The 3.692 ns is therefore no working point but the edge of the
  table. The 3.371 ns holds the block's own assumptions, its buf_4 and
  its derate. It is the insertion delay that the block holds to 3.5 ns
  (section 4.2), not a target for the chip.

10.4 Checks
-----------

``make handoff`` runs these checks after writing the views, and
``make handoff-check`` runs them alone. Any failure ends the target
non-zero. On layout r111 every check passes, in both modes, and the
target ends with exit status 0 (``make handoff`` of section 10.1,
``build/handoff/check.log``, ``check_func.log`` and ``check_shift.log``).

- Each file of section 10.1 exists and is not empty.
- The abstract, read in a fresh session: its size equals the die of the
  routed layout and the die of the layout settings, the core with its
  margin (2,539.20 x 1,648.32 um on r111); its 1,192 pins equal the
  layout's ports (1,190 signals, ``VDD``, ``VSS``).
- Each timing model, read in the same session: one cell whose 1,190 pins
  equal the layout's signal ports.
- Each clock's tree delay falls from ss to tt to ff, so no model holds
  another corner's delays.

Each mode's constraints are then read back in a fresh session of their
own. It reads the ss libraries, the routed layout, the file and the ss
parasitics, and sources no script. On r111 each mode's file holds 3,622
lines and three reference pins, one a clock (section 10.3).

- The file holds no ``source`` command and no path of the sign-off
  install. A file that fails this is not read at all.
- The file reads with no error and no message, and leaves no command of
  the port-budget script in the session.
- ``check_setup`` finds no unconstrained or unclocked endpoint, and
  reports what the block's own constraints report, ``rst_n`` without an
  input delay (section 6). Register clock pins on a tie cell's net are
  left out of the unclocked endpoints.
- The worst setup and hold slack of each clock at ss equals that of the
  block's own constraints, read after the parasitics in the writing
  session, within 1 ps.

The tied clock pins are those of the 50 spare flops (``spare_*_sdfrtp0``,
floorplan document, section 9.6). On r111 the endpoint check leaves out
those 50 pins in each mode and finds no other endpoint. With both sets
of constraints ``check_setup`` gives the same 53 lines, ``rst_n`` and the
50 pins among them.

The following table gives the worst slacks at ss on r111, the same in
the check's session and in the writing session (``check_func.log`` and
``check_shift.log`` of section 10.1).

======== ================ ================ ================ ================
Clock    Setup, function  Hold, function   Setup, shift     Hold, shift
======== ================ ================ ================ ================
``mclk`` 0.627 ns         0.474 ns         12.460 ns        0.474 ns
``aclk`` 4.222 ns         0.507 ns         14.302 ns        0.507 ns
``dclk`` 4.500 ns         0.764 ns         13.655 ns        0.764 ns
======== ================ ================ ================ ================

11. Revision B (release 2.1)
============================

Revision B keeps release 1.1's die, core, grid, pins, pin order, ports
and clocks. Sections 1 to 10 give its figures on r111, the layout of
release 2.1. Against release 1.1 the chip sees these changes:

* The register port acknowledges one ``mclk`` cycle later (section 8).
* No word of a record is dropped and no trigger refused at its start,
  whatever state the previous record stopped in (ports and registers
  document, section 2); release 1.1 dropped and counted up to three
  words after a stop with a write FIFO full.
* DROPS and REFUSED read 0 from a record start until the clear has
  crossed (ports and registers document, section 6.2), as in release 1.2.
* The ``mclk`` insertion delay at ss is 3.371 ns against 3.213 ns
  (section 4.2), and the models' clock tree delays change with it
  (section 10.3). A chip tree balanced against release 1.1's models is
  balanced again against these.

Release 2.0 (layout r100) was revision B on the pin placer's pins, which
moved 1,160 of the 1,190 signal pins along their edges; release 2.1
replaces it, and a chip joins release 1.1's pins as before.

The layout holds 50 clusters of spare cells for metal-only changes on
r111, about 1 % of the standard-cell area, in every band and strip
(floorplan document, section 9.6). Their outputs are open and they draw
only leakage. The release run signs off on r111, and its ``make
handoff`` writes revision B's views as section 10 gives, with every
hand-off check passing (section 10.4).

12. ECO 2 (release 2.2)
=======================

ECO 2 changes release 2.1's layout r111 by metal alone, on its spare
cells (ECO 2 document). The chip sees these changes:

* A write to DRAM_T0, DRAM_T1, DRAM_T2 or DFI_T that acts while
  DFI_CTRL.sched_en = 1 is ignored, and STATUS bit 10 (timing_ignored)
  records it until the next DFI_CTRL write (ports and registers document,
  section 6.2). The bring-up of section 7.3 writes the timings with the
  scheduler off and is unchanged.
* ID reads 0x414D4321: design revision 2, metal revision 1. Releases 1.0
  to 2.1 read 0x414D4301 (ports and registers document, section 6.3).

The following table gives the layers that change against r111, from a
comparison of the two routed DEFs: new wires and cuts on met1 to met3,
and cuts of mcon where a spare's pin is reached anew. Every cell, its
master and its place, fill included, and every wire and via on met4 and
met5 stay as r111 has them, which sign-off's [frozen] check confirms.

================ ==========================================================
Layer            Change
================ ==========================================================
diff to li1      none (the cells are r111's)
mcon             cuts added and removed at the spares' and moved pins
met1, via, met2, wires and cuts of the 35 changed nets and of neighbours
via2, met3       moved on met1 to met3 to make way
via3, met4,      none
via4, met5
================ ==========================================================

The following table gives the hand-off views against release 2.1's.

============================ ==============================================
View                         Change
============================ ==============================================
GDS                          the masks of the table above
LEF abstract                 none: the same file as release 2.1's, byte
                             for byte (release run r113)
Liberty, each corner         written again from the ECO layout; its arcs
                             move with the new wires within picoseconds
Netlist                      15 spare cells connected, the flag's register
                             held by ``spare_south_5_sdfrtp0``
SPEF                         the changed nets' parasitics
SDC                          the same constraints and budgets; only the
                             port budgets' reference pins differ, since
                             the register nearest the domain's mean
                             arrival is taken again on the ECO layout
Chain list                   mclk chain 4 one flop longer (1,735), the
                             flag's register after
                             ``u_regs.dcmd_address[11]``
============================ ==============================================

13. Revision C (release 3.0)
============================

Revision C is revision B's RTL with ECO 2's change made in the RTL and
four faults mended (design review document, C-1 to C-4). Against release
2.2 the chip sees these changes:

* ID reads 0x414D4330: design revision 3, metal revision 0 (ports and
  registers document, section 6.3).
* A direct command (DCMD) waits until its channel has no run, write
  data, read return, write recovery, precharge or tRFC left, and
  STATUS.dcmd_busy stays 1 meanwhile. The ports and registers document,
  section 6.2, gives its slot. On idle channels, as in the bring-up of
  section 7.3, it goes out in the same slot as in release 2.2.
* STATUS.stopped stays 0 until the read data of each read run have
  returned.
* A granted readback ends whatever events the ingress writes after the
  grant. Release 2.2 can wait in such a readback until a reset (design
  review document, C-1).
* The ingress acknowledges a stop one ``aclk`` period (16 ns) later.
* The layout is new (r114) on release 2.1's die, pins and pin order, so
  every mask changes, and the hand-off views are written again.

14. Open points
===============

* The chip's bump map is not known; the IR figure assumes a feed on every
  met5 strap (section 3.3).
* The SRAM timing views are typical only: the figures of paths through
  the SRAMs, in the block's sign-off and in its timing models, are
  estimates.
* Releases 1.1 and 1.2 drop and count up to three words at the start of
  a record that follows one stopped with a write FIFO full (design review
  document, E1-1); revision B does not.
