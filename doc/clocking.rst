.. ==========================================================================
.. clocking.rst : clock trees, skew schedule and their measured figures
.. ==========================================================================

=======================
Valerian-AMC clocking
=======================

This document gives the clock trees, the skew schedule and their
measured figures. The clocks and their root gates are specified in the
specification, sections 2.1 and 2.2. The settings named below are in
``flow/settings.tcl`` and the outline's file; the stages are
``flow/7_cts.tcl`` (trees and schedule) and ``flow/12_trim.tcl`` (trim on
the routed layout). Sections 1 to 3 give the plan as built on outline 1.0
and its figures on release 1.0 (r76); section 4 gives what outline 1.1
changes and the figures of release 1.1 (r97); section 5 gives revision
B's changes and the figures of layout r111, built by the release run of
release 2.1, and section 5.4 those of revision C's layout r114.

1. Trees
========

1.1 Structure
-------------

Each clock has a tree of its own; the following table gives who builds
each part. The tree builder builds the trees of aclk and dclk and of the
free mclk units; the registers behind the root gate ``u_cg_mdp`` in the
south band hang on a trunk of the project's own (section 1.2), since the
builder's tree for them spanned the 2,400 um band in eight levels and set
the whole domain's latency (run record 007).

=============================== ============================== ==============================
Part                            Sinks                          Built by
=============================== ============================== ==============================
aclk, dclk                      all their registers            the builder
mclk, free units                scheduler, register file,      the builder, then grafted
                                record manager, event FIFO     (section 1.3)
                                read side, synchronisers, with
                                their inferred gates' copies
mclk, behind ``u_cg_mdp``,      6,386 registers of the DFI     the trunk (section 1.2) with
in the south band               paths, write FIFOs' read side  the builder's local trees
                                and readback                   under its taps
mclk, behind ``u_cg_mdp``,      324 registers in the west      copies of ``u_cg_mdp`` among
outside the band                strip: the record channels'    them, each on the builder's
                                and read units' addresses,     tree like an inferred gate
                                the write FIFOs' read pointers
                                and write-pointer
                                synchronisers
SRAM clock pins                 18 pins (nine SRAMs, two       the skew schedule (section 2)
                                ports each)
=============================== ============================== ==============================

The builder's settings are given in the following table.

================================ ======================== ==========================================
Setting                          Value                    Reason
================================ ======================== ==========================================
Cells                            clkbuf_8, clkbuf_16      with no list the builder chose buf_1 and
                                                          inv_1 for their lower cost
Root cell                        clkbuf_16
Skew bound                       0.30 ns                  the tree's own, ahead of the offsets
Sinks per leaf cluster           at most 40               fewer levels on the free mclk tree
Gate copies                      on                       one inferred gate clocked registers
                                                          across a band; its deep subtree set the
                                                          latency of the whole domain
Root gates                       next to their ports      first row at the pin (floorplan stage)
``mclk`` pin                     middle of the south edge the trunk reaches both ends of the band;
                                                          pins at 0.25 and 0.35 of the edge gave
                                                          no earlier free tree (run record 009)
================================ ======================== ==========================================

1.2 Trunk
---------

The trunk is built under each gate named in ``TRUNK_GATES`` by
``flow/7_cts.tcl``, which finds every object by query:

* The gate's registers inside the south band are split in halves along
  the longer side of their box until each part holds at most 250
  registers within 500 um (half the box's perimeter). Each part gets a
  tap: 32 taps of 199 or 200 registers.
* Drivers are built over the taps in the same way, at most four within
  700 um, and twice that span at each next level, until at most four
  remain; those stand beside the gate. With 32 taps this gives eight
  drivers, then two beside the gate: the gate, a driver, a driver and the
  tap's local tree.
* The nets above the taps get a rule of twice the spacing on met3 and
  met4. A rule of twice the width as well made the trunk 0.2 ns later on
  the routed layout, from its larger capacitance (run record 009).
* The builder builds the local tree under each tap (it is given the tap
  nets only). It puts its own root buffer beside each tap, so the tap
  buffer is then removed: two levels under the driver, root and leaf.
* The gate's registers outside the band (324, in the west strip up to
  1,700 um from the south edge and 1,000 to 2,700 um from the gate) get
  copies of the gate, connected as the gate is. They are split in halves
  as the taps are, until each part holds at most 64 registers within
  300 um (half the box's perimeter); in the strip, 158 um wide, that
  gives 48 copies of about seven registers. Each copy hangs on the
  builder's tree of the free units, which balances it as it balances the
  inferred gates' copies. With these registers on the first trunk they
  arrived 0.5 to 0.7 ns after the band's (r47); with 500 um parts (12
  copies) the builder's tree changed and the mclk skew rose to 0.93 ns
  (r62, run record 009).

1.3 Graft of the free mclk tree
-------------------------------

The builder's tree of the free mclk units carried the clock from the
port to the west strip in levels of fanout one to five: seven levels to
the registers, 3.2 ns on the routed layout, which set the floor of the
domain's mean. Its upper levels are replaced:

* The first level of the builder's tree with at least 16 buffers is the
  cut (36 buffers, the fifth level). The 23 buffers above it are removed.
* Drivers are built over the cut's buffers as over the trunk's taps, and
  the top ones stand beside the builder's root at the port.
* Below the cut the builder had balanced its subtrees against its own
  upper levels. Each subtree's registers are measured on placement
  estimates against the 90th percentile of all subtrees; one earlier by
  more than 0.25 ns gets a delay buffer at its input (clkbuf_4 for more
  than 0.4 ns, else clkbuf_16). Two rounds.

1.4 Balance
-----------

The trunk's registers and the rest of the domain are brought to the same
mean on placement estimates: up to three delay buffers on the earlier
side (behind the gate, or ahead of the builder's root), each of the size
that comes nearest. The trunk arrives 0.66 ns before the grafted free
tree and takes three. The dclk tree keeps its leaf balance (delay buffers
on leaves more than 0.3 ns before the 90th percentile).

The constraints are read again after the trees with ``clock_tree_built``
set, so that the clocks are propagated and the port budgets count from
the mean arrival at the registers.

1.5 Limits
----------

Each domain's skew outside the scheduled offsets must be at most 0.6 ns,
and its insertion delay at most 3.5 ns at its latest sink, scheduled pins
and clock gates included, at both corners (ss_100C_1v60 with the max RC rules, ff_n40C_1v95 with the min
RC rules). ``scripts/clock_report.tcl`` measures them, one corner a
session, on the late arrival (the constraints' 5 % late derate
included), and exits 1 on a miss.

2. Skew schedule
================

2.1 Corner bound
----------------

Each offset is measured from the mean arrival at the domain's flops that
are not in the schedule. An offset made of clock-tree delay scales with
the corner: tree delays at ff are about 1 / r of those at ss, with
r = 2.7 (layout r46: mean mclk arrival 3.707 ns at ss, 1.353 ns at ff).
An offset o at ss is then o / r at ff. It meets a target T within
w = 0.15 ns at both corners only if::

    max(T - w, r (T - w))  <=  o  <=  min(T + w, r (T + w))

This range is empty for a target further than w (r + 1) / (r - 1) =
0.33 ns from the mean, and
narrow near it: at T = -0.30 ns it is 0.045 ns wide, less than one
group's own spread. At T = -0.20 ns it is -0.35 to -0.135 ns (0.215 ns);
at T = -0.15 ns it is -0.30 to 0 ns; at T = +0.10 ns it is -0.05 to
+0.25 ns; at T = 0 it is -0.15 to +0.15 ns.
Each group is aimed at ss at the middle of its range.

2.2 Targets
-----------

Each target comes from the paths that its pins serve, within two
bounds: the corner bound of section 2.1 with room for a group's own
spread, and the insertion limit, which a capture flop at its window's top
must meet. With a mean at ss of about 3.1 ns, a capture window's top must
lie at most about +0.3 ns above the mean. The following table gives each
target and its reason, with the path figures of trial layout r57 (routed,
SRAM read clocks 0.1 to 0.9 ns early, capture flops 0 to 0.35 ns late);
the SRAM timing is typical-only with a 10 % derate, so these are
estimates.

=================== ====== ============================== ========= ===============================================
Group               Clock  Pins                           Target    Reason
=================== ====== ============================== ========= ===============================================
fifo_read           mclk   FIFO SRAM clk1 (8)             -0.15 ns  read data come after the falling edge: the
                                                                    read to the capture flops has half a period;
                                                                    its setup slack at ss was 1.96 ns, the paths
                                                                    into port 1 had 5.17 ns, so an early read
                                                                    clock moves time to the read. -0.15 ns has
                                                                    the widest two-corner range (-0.30 to 0 ns);
                                                                    -0.20 ns leaves 0.215 ns, less than the
                                                                    groups' spread on r46 (0.25 to 0.47 ns)
segtab_clock        mclk   segment table clk0, clk1       -0.15 ns  as above: the table read had 2.69 ns at ss
fifo_capture        mclk   flops capturing FIFO dout1     +0.10 ns  a later capture edge gives the read more of
                                                                    the period; their hold at ff had 6.15 ns (the
                                                                    SRAM data change half a period after the
                                                                    edge), so hold does not bound it; the window's
                                                                    top, +0.25 ns, keeps the latest capture flop
                                                                    within the insertion limit
segtab_capture      mclk   flops capturing segment        +0.10 ns  as above
                           table dout1
fifo_write          aclk   FIFO SRAM clk0 (8)              0.00 ns  the write pins' hold at ff had 0.25 ns and
                                                                    their setup at ss 9.94 ns: a late clock would
                                                                    take the hold, an early one gains nothing
=================== ====== ============================== ========= ===============================================

The read gains 0.25 ns at ss from the two offsets together. The capture
flops are found by query as the flops within two cells of the SRAM
outputs named. Port registers stay in the balanced tree, at the mean
arrival.

2.3 How the offsets are made
----------------------------

* Each SRAM clock pin gets a buffer of its own next to the pin, just
  outside the macro's halo off its nearest face (the rows of the row
  channel or the band), and a branch buffer (clkbuf_16) at the driver of
  a tree net: the branch drives the long wire into the field alone (the
  pins stand 770 to 1,520 um from the band or the west strip where the
  trees are), so the net's other sinks keep their arrival, and the pin's
  own buffer drives only the wire from the halo's edge to the pin. The
  net is first chosen on the branch of the tree leaf nearest the pin, by
  an estimate of 0.3 ns a buffer and 0.6 ps a micron.
* The capture flops of each leaf net get a buffer of their own on that
  net, at their centre.
* After placement each group's delay from its net is measured, and the
  net of its branch whose arrival plus that delay comes nearest the aim
  is taken. Capture groups stay on their own leaf net: moved up, they
  loaded the trunk.
* Up to 20 rounds then step each group's own buffer one size towards its
  aim, and move the group to the next net up or down its branch, at most
  three times, where the sizes run out (a capture group at most to the
  net above its leaf). An SRAM pin's branch buffer moves with its net,
  beside the net's driver: left in place, its long wire loaded the trunk
  and the mean mclk arrival rose by 0.87 ns (r59). This runs ahead of
  timing repair, which would otherwise use the offsets.
* The sizes, from the latest: for SRAM pins the clock delay cells
  clkdlybuf4s50_1, s25_1, s25_2, s18_1, s15_1, then clkbuf_1 to _16; for
  capture groups clkdlybuf4s15_1, then clkbuf_1 to _16.

2.4 Trim on the routed parasitics
---------------------------------

Routing moves the offsets by up to 0.45 ns (run record 007). The stage
``flow/12_trim.tcl`` runs after the finished layout, in ``make route``:

* It times every scheduled pin at ss and ff on the extracted parasitics
  (late arrival, as the clock report does) against the mean of the
  domain's unscheduled flops at the same corner.
* Clock-pin slew first: a clock driver whose flops see more than 0.24 ns
  of slew at ss takes the next size, or at its largest a copy beside the
  farther half of its flops (sign-off's limit of 150 ps at tt is about
  0.26 ns at ss here); a group's buffer so resized is not stepped below
  that size later.
* Each group that misses its window, less a guard of 0.02 ns, at either
  corner steps its own buffer one size: earlier if a pin is late, later
  if a pin is early, and towards its aim at ss if both. The timer's own
  cell replacement keeps the extracted wires, and every group is timed
  again. A capture group late with no size left moves to the net above
  its own, or, behind a clock gate that it cannot pass, loses its own
  buffer and hangs on the gate. A group early at its weakest size, or an
  SRAM pin's group that swings across the 0.35 ns step between the delay
  cells clkdlybuf4s25_1 and clkdlybuf4s50_1, gets an extra cell ahead of
  its buffer (clkbuf_2 or clkbuf_1). A group still outside its window at
  the end takes the sizes with which it came nearest. At most eight
  rounds.
* Slew and load are then repaired on the extracted wires, with the
  scan-enable tree's case analysis lifted: on the routed wires with their
  antenna diodes its leaves had reached 1.69 ns of slew (r68).
* The changed cells alone are then legalised, the nets at their pins
  routed again, the layout saved and extracted, and every group measured
  once more. The stage prints the table before the rounds, after them and
  on the new extraction, writes it to ``12_trim.schedule.rpt``, and exits
  1 if any group misses its window on the new extraction. The guard
  covers the route's own change: 7 ps on r72.

3. Measured figures
===================

The figures below are those of the release layout r76, built by
``make signoff`` from a clean checkout at commit 5255cdf: the
finished layout after the trim stage (``12_trim``), on each corner's
extracted parasitics, from the project's clock report
(``make clock-report``), which reads the late arrival with the
constraints' 5 % late derate. Layout r76 shares stages 1 to 11 with the
first release attempt r75 (commit 02b521d) byte for byte; its trim
stage leaves the scheduled pins out of the domain's mean, which r75's
did not (run record 009). The tree figures of section 3.1 are the same
on both to 1 ps; two ff offsets in section 3.2 moved by 1 ps.

3.1 Trees
---------

The following table gives each domain's flops outside the schedule, the
mean arrival at them, their skew, and the insertion delay: the latest
arrival at any sink, scheduled pins included.

======== ========== ============ ============ ============ ============ ============ ============
Clock    Flops      Mean at ss   Skew at ss   Insertion    Mean at ff   Skew at ff   Insertion
                                              at ss                                  at ff
======== ========== ============ ============ ============ ============ ============ ============
mclk     8,344      2.951 ns     0.445 ns     3.196 ns     1.067 ns     0.151 ns     1.153 ns
aclk     1,412      2.512 ns     0.351 ns     2.649 ns     0.909 ns     0.122 ns     0.917 ns
dclk     93         1.203 ns     0.057 ns     1.227 ns     0.456 ns     0.021 ns     0.464 ns
======== ========== ============ ============ ============ ============ ============ ============

Every figure meets its limit (0.6 ns of skew, 3.5 ns of insertion). On
r46, with the builder's tree alone, mclk had a mean of 3.707 ns, 0.426 ns
of skew and 4.097 ns of insertion at ss (run record 009 gives every
layout between).

3.2 Offsets: the skew schedule as built
---------------------------------------

The following table gives each scheduled group's achieved arrival on
r76, as the range over its pins, as an absolute arrival and as an offset
from its domain's mean, at ss and at ff. Every pin lies within 150 ps of
its target at both corners.

=============== ===== ===== ======== ==================== ==================== ==================== ====================
Group           Clock Pins  Target   Offset at ss         Arrival at ss        Offset at ff         Arrival at ff
=============== ===== ===== ======== ==================== ==================== ==================== ====================
fifo_read       mclk  8     -0.15 ns -0.256 to -0.104 ns  2.695 to 2.847 ns    -0.128 to -0.035 ns  0.939 to 1.032 ns
segtab_clock    mclk  2     -0.15 ns -0.174 to -0.060 ns  2.777 to 2.891 ns    -0.101 to -0.037 ns  0.966 to 1.030 ns
fifo_capture    mclk  255   +0.10 ns -0.025 to +0.219 ns  2.926 to 3.170 ns    -0.019 to +0.086 ns  1.048 to 1.153 ns
segtab_capture  mclk  30    +0.10 ns -0.015 to +0.133 ns  2.936 to 3.084 ns    +0.004 to +0.048 ns  1.071 to 1.115 ns
fifo_write      aclk  8      0.00 ns -0.128 to +0.137 ns  2.384 to 2.649 ns    -0.084 to -0.004 ns  0.825 to 0.905 ns
=============== ===== ===== ======== ==================== ==================== ==================== ====================

The release run's clock report took as scheduled the pins on the
schedule's own nets, so one FIFO capture flop of the 256 that the capture
query finds, whose group's buffer the trim had removed (section 2.4),
was counted with the unscheduled flops. The report now takes every
group's pins from the schedule's own query. Run again on r76 it judges
that flop in its group (+0.010 ns at ss, -0.007 ns at ff, within the
window), counts 8,343 unscheduled mclk flops, and gives every other
figure above unchanged but for segtab_capture's low end at ss
(-0.014 ns): that value lay on a rounding edge, and the flop had moved
the mean by 0.0012 ps. On a copy of r76 with that group's buffer made a
clock delay cell (``scripts/swap_group_buffer.tcl``) it fails the group
at ss (+0.998 ns) and at ff and exits 1.

3.3 The trim on r76
-------------------

The trim stage's table (``build/pnr/12_trim.schedule.rpt``) gives the
groups before its rounds, after them and on the new extraction (excerpt
in ``runs/r76/trim_schedule.txt``). On r76 the clock-pin slew step
resized 14 drivers and copied 3; three rounds then took 56 steps: 22
capture groups moved up a level, 11 groups took an extra cell, and one
capture group behind a gate copy lost its own buffer. The route of the
changed nets (175 nets) left every group within its window on the new
extraction, and the trim's table after that route stands within 1 ps of
the clock report's offsets at both corners; the trim read arrivals to
0.1 ps, and reads them to 1 fs since. On r75 the trim took 58 steps in four
rounds, and its table stood up to 3 ps from the clock report's, since
its mean still counted the 286 scheduled capture flops.

3.4 Hold buffers
----------------

Hold repair adds 219 cells, 952 um2: 0.18 % of the 524,003 um2 of
standard cells on r76, against the budget of 8 %
(``scripts/hold_buffers.py``). The repair's hold margin is 0.10 ns: at 0.05 ns, 45 input paths from
``dfi0_rddata`` missed hold at ff in sign-off by up to 17 ps (r35).

4. Outline 1.1
==============

Release 1.1 builds the same trees and schedule on outline 1.1
(floorplan document, section 9), with the changes below. Their settings
stand in ``flow/outline_1.1.tcl``; on outline 1.0 the stages behave as in
sections 1 to 3. Run record 010 gives every trial.

4.1 Changes
-----------

* The trunk takes every register of the datapath gate, 6,710 in all:
  the readback's 2,449 in the east strip, up to 2,860 um from the gate,
  and channel 0's SRAM read lanes in the west strip, up to 1,010 um above
  the band. No copy of the gate is made: on copies hung on the free tree
  the lanes came 0.4 ns after the trunk at ss (runs r77, r81).
* Five loads a trunk driver. At four, 45 taps took three driver levels,
  the middle one over a 1,500 um net, and the latest register came at
  3.74 ns (r93); at five, two levels (16/4 on the release layout).
* The trunk's own subtrees are balanced as the graft's are (three rounds,
  a 0.15 ns window), since the far east strip and the band's middle
  differ by 0.8 ns of wire.
* The balance steps and the schedule's rounds of the tree stage time on
  global routes, not on placement estimates. On placement estimates the
  trunk's far end came 0.5 ns later against the band's middle than on the
  routed wires, and the near subtrees were padded past it (r80); on
  global routes the error was 0.2 ns (r79).
* The trim stage (section 2.4) adds, on the extracted wires at ss:
  a domain balance for mclk (pads ahead of the latest flops taken out,
  subtrees that hold the latest flops hastened by a faster pad size or
  their pad taken out, subtrees earlier than the latest by more than
  0.45 ns delayed by a slower pad size or a new clkbuf_16 pad, each only
  while the paths it moves keep 0.1 ns beyond the step), aiming at
  0.45 ns of skew and 3.35 ns of insertion; an SRAM pin late at its
  fastest size moves its branch up a level, beside the new tap's driver;
  a group takes up to two extra cells; an SRAM clock pin is held to
  1.2 ns of slew at ss, and a capture group's flops to 0.24 ns; the
  clock-pin slew step runs in every pass, and after the first it puts a
  clkbuf_8 beside each flop still over the bound behind a driver at its
  largest size; a subtree is hastened only while its earliest flop stays
  a step above the domain's earliest; and up to five passes, each with
  the route of the changed nets and a new extraction, while a group
  misses, a clock pin is over the bound, or mclk's skew is over its aim
  by more than 0.1 ns.
* The repair round (stage 13) runs after the trim, with the port buffers
  held and the scan-enable case analysis lifted for its slew repair. On
  r94 the trim's changes had left the reset's recovery path into the
  registers 0.28 ns short at ss.

4.2 Trees
---------

The following table gives the release layout r97's figures (release run
at commit ea3e7c9), from the clock report on the last stage's extracted
parasitics.

======== ========== ============ ============ ============ ============ ============ ============
Clock    Flops      Mean at ss   Skew at ss   Insertion    Mean at ff   Skew at ff   Insertion
                                              at ss                                  at ff
======== ========== ============ ============ ============ ============ ============ ============
mclk     8,343      2.888 ns     0.581 ns     3.213 ns     1.038 ns     0.210 ns     1.134 ns
aclk     1,412      3.032 ns     0.277 ns     3.089 ns     1.108 ns     0.100 ns     1.129 ns
dclk     93         0.734 ns     0.009 ns     0.738 ns     0.279 ns     0.005 ns     0.281 ns
======== ========== ============ ============ ============ ============ ============ ============

Every figure meets its limit; mclk's skew at ss keeps 0.019 ns of
margin. Against r76 the mclk mean is 0.063 ns earlier, its skew 0.136 ns
larger and its insertion 0.017 ns larger at ss; the aclk tree, the
builder's own, is 0.44 ns later, since the aclk registers reach further
along the west strip and into the south band.

4.3 Offsets
-----------

The following table gives each scheduled group's achieved arrival on
r97, as the range over its pins, as an offset from its domain's mean
and as an absolute arrival, at ss and at ff. Every pin lies within
150 ps of its target at both corners.

=============== ===== ===== ======== ==================== ==================== ==================== ====================
Group           Clock Pins  Target   Offset at ss         Arrival at ss        Offset at ff         Arrival at ff
=============== ===== ===== ======== ==================== ==================== ==================== ====================
fifo_read       mclk  8     -0.15 ns -0.257 to -0.087 ns  2.631 to 2.801 ns    -0.130 to -0.044 ns  0.908 to 0.994 ns
segtab_clock    mclk  2     -0.15 ns -0.196 to -0.184 ns  2.692 to 2.704 ns    -0.059 to -0.049 ns  0.979 to 0.989 ns
fifo_capture    mclk  256   +0.10 ns -0.015 to +0.231 ns  2.873 to 3.119 ns    -0.018 to +0.082 ns  1.020 to 1.120 ns
segtab_capture  mclk  30    +0.10 ns -0.012 to +0.195 ns  2.876 to 3.083 ns    +0.001 to +0.096 ns  1.039 to 1.134 ns
fifo_write      aclk  8      0.00 ns -0.119 to +0.057 ns  2.913 to 3.089 ns    -0.078 to +0.001 ns  1.030 to 1.109 ns
=============== ===== ===== ======== ==================== ==================== ==================== ====================

4.4 The trim on r97
-------------------

Before its rounds three of the five groups missed (fifo_capture at ss
from -0.112 to +0.293 ns). In the first pass the clock-pin slew step
resized 38 drivers and copied 10; the domain balance took mclk's
unscheduled flops from 2.260 to 3.045 ns (0.785 ns of skew) to 2.596 to
3.045 ns (0.449 ns); three rounds of the schedule took 58 steps, and 374
changed nets were routed again. On the new extraction three clock
drivers stood over the slew bound: the second pass put a clkbuf_8 beside
each of 14 flops, balanced again and routed 111 nets; the third resized
one driver and routed 92. mclk's skew on the extraction stayed at
0.581 ns, over its aim and within its limit, with no balance step left
that the guards allow, so passes four and five changed nothing. Every
group ended within its window. The repair round after it added 223 hold
cells (run record 010).

5. Revision B
=============

Revision B keeps release 1.1's trees, trunk, schedule and trim (section
4) on the same outline. Its settings stand in ``flow/outline_1.1.tcl``;
run record 012 gives the trials.

5.1 Changes
-----------

* The register port's 75 registers (``u_regport``) stand at the west
  strip's north end under the ``reg_*`` pins, about 2,800 um of tree from
  the mclk root, on the free tree at the domain's mean arrival, as port
  registers should. The register file stays beside the schedulers.
* 70 registers move from gated to free aclk: each write FIFO's read-pointer
  synchroniser (20), read-pointer register (10) and full flag, and the
  event FIFO's release synchroniser (8). They stand in the west strip
  with the rest of the FIFOs' aclk logic.
* The spare flops (one a cluster, 50 on r111) have their clock pins
  tied low and join no tree (floorplan document, section 9.6).
* In the trim's passes after the first, a flop still over the clock-pin
  slew bound behind a clock gate at its largest size gets a copy of the
  gate of its own beside it, in place of a buffer. A buffer behind a gate
  adds a stage of about 0.32 ns at ss: on revision B's first layout
  (r98) such flops were mclk's latest, at 3.40 ns against 3.30 ns for the
  rest, and set both its skew and its insertion delay. The trim with
  copies took that layout to 0.466 ns and 3.373 ns (r98t).

Revision B keeps release 1.1's pins (floorplan document, section 5), and
with them the trunk's driver span of 700 um and the graft at the first
level of 16 buffers (sections 1.2 and 1.3). On those pins the trunk of
the datapath gate takes 49 taps and three driver levels (17/6/2), one
more than on r97 (14/4), and the graft 36 sinks at its fourth level.
Two other settings were tried and withdrawn (run records 012 and 013): a
driver span of 900 um, which gave the trunk two levels but left the
segment table's ``clk0`` branch 0.3 ns early beyond what its buffer's
sizes and two extra cells reach (r104, r107), and the trim's balance run
over the clock drivers as well as the subtrees (r108, r109), which moved
skew and insertion delay against each other.

The trim's clock-pin slew bound at ss is 0.235 ns, down from 0.24 ns.
On r106 a leaf clkbuf_16 of aclk at 0.239 ns at ss drove 31 flops at
151 ps at tt in sign-off, over the 150 ps limit; the ratio between the
corners there was 1.58, where 0.24 ns had been set from a ratio of 1.73
(r70). At 0.23 ns the trim's second pass put buffers and gate copies
beside nine mclk flops and left 0.908 ns of skew (r110).

5.2 Margins aimed at
--------------------

Release 1.1 met its limits with little to spare: mclk's skew at ss kept
0.019 ns (0.581 against 0.6 ns). Revision B aims at the margins in the
following table, each judged at both corners on the release run's clock
report and sign-off.

=========================== ============ =========== ============================================
Figure                      Limit        Aim         Set by
=========================== ============ =========== ============================================
Skew outside the schedule   0.60 ns      0.45 ns     the trim's balance (TRIM_SKEW_AIM)
Insertion delay             3.50 ns      3.35 ns     the trim's balance (TRIM_INSERTION_AIM)
Scheduled offsets           target +/-   within the  the trim's rounds, which aim each group at
                            0.15 ns      window      the middle of its range at ss
Setup slack at ss, each     0 ns         +0.30 ns    the repair after the tree (SETUP_MARGIN)
clock, function mode
Hold slack at ff            0 ns         0 ns        the hold repair after the tree, 0.10 ns on
                                                     estimates (HOLD_MARGIN), and the last round
                                                     on the extracted wires, to 0 ns
                                                     (ECO_HOLD_MARGIN), which keeps hold buffers
                                                     few
=========================== ============ =========== ============================================

Section 5.3 gives the figures of the release run's layout against these
aims.

5.3 As built
------------

The figures below are those of layout r111, built again byte for byte by
the release run of release 2.1 (``make signoff`` from a clean checkout
at commit 621bef5), from the clock report on the last stage's
extracted parasitics (``build/pnr/clock_report.ss.txt`` and
``clock_report.ff.txt`` of that run). The run signed off, and its clock
report passed at both corners. The following table gives each domain's
flops outside the schedule, the mean arrival at them, their skew and the
insertion delay.

======== ========== ============ ============ ============ ============ ============ ============
Clock    Flops      Mean at ss   Skew at ss   Insertion    Mean at ff   Skew at ff   Insertion
                                              at ss                                  at ff
======== ========== ============ ============ ============ ============ ============ ============
mclk     8,387      3.166 ns     0.543 ns     3.371 ns     1.131 ns     0.226 ns     1.230 ns
aclk     1,412      2.760 ns     0.162 ns     2.828 ns     1.017 ns     0.062 ns     1.049 ns
dclk     93         0.720 ns     0.008 ns     0.723 ns     0.284 ns     0.005 ns     0.286 ns
======== ========== ============ ============ ============ ============ ============ ============

Every limit is met, but mclk at ss misses both aims of section 5.2: its
skew is 0.093 ns over the aim of 0.45 ns and keeps 0.057 ns to the
limit, and its insertion delay is 0.021 ns over the aim of 3.35 ns and
keeps 0.129 ns to the limit. Every other figure meets its aim, at ff by
more than 0.22 ns. Against r97 the mclk skew at ss fell from 0.581 to
0.543 ns and its insertion delay rose from 3.213 to 3.371 ns; release
2.0's r100, on the pin placer's pins, had 0.426 and 3.166 ns.

The latest mclk flops at ss are the scheduler's DCMD word register
``u_ch0.u_sched.dcmd_word_q``, behind an sdlclkp_2 and the builder's
clkbuf_16 after it; the earliest, 0.54 ns before them, hang directly on
scheduler gates of the other channel. The trunk's three driver levels
bring the subtrees' inputs to 1.4 to 1.7 ns, and the trim's balance
moves whole subtrees, so it leaves the spread inside a subtree between
flops behind a gate and its buffer and flops on a leaf (run record 013,
section 4).

The following table gives each scheduled group's achieved arrival on
r111, as the range over its pins, as an offset from its domain's mean
(the clock report's) and as an absolute arrival, at ss and at ff, in the
shape of section 4.3. The absolute arrivals were timed on the clock
report's inputs, so they can differ by 1 ps from the rounded mean plus
the rounded offset.

=============== ===== ===== ======== ==================== ==================== ==================== ====================
Group           Clock Pins  Target   Offset at ss         Arrival at ss        Offset at ff         Arrival at ff
=============== ===== ===== ======== ==================== ==================== ==================== ====================
fifo_read       mclk  8     -0.15 ns -0.252 to -0.036 ns  2.914 to 3.130 ns    -0.109 to -0.049 ns  1.021 to 1.081 ns
segtab_clock    mclk  2     -0.15 ns -0.265 to -0.162 ns  2.901 to 3.004 ns    -0.115 to -0.055 ns  1.015 to 1.076 ns
fifo_capture    mclk  256   +0.10 ns -0.031 to +0.168 ns  3.135 to 3.334 ns    -0.028 to +0.057 ns  1.103 to 1.187 ns
segtab_capture  mclk  30    +0.10 ns +0.034 to +0.189 ns  3.200 to 3.355 ns    +0.023 to +0.095 ns  1.153 to 1.225 ns
fifo_write      aclk  8      0.00 ns -0.128 to +0.068 ns  2.632 to 2.828 ns    -0.077 to +0.032 ns  0.940 to 1.049 ns
=============== ===== ===== ======== ==================== ==================== ==================== ====================

Every group meets its window (target +/- 0.15 ns) at both corners, so
the aim of section 5.2 is met. The following table gives the smallest
margin of each group to its window's nearer edge.

=============== ============================ ============================
Group           Margin at ss                 Margin at ff
=============== ============================ ============================
fifo_read       0.036 ns (high edge 0.00)    0.049 ns (high edge 0.00)
segtab_clock    0.035 ns (low edge -0.30)    0.055 ns (high edge 0.00)
fifo_capture    0.019 ns (low edge -0.05)    0.022 ns (low edge -0.05)
segtab_capture  0.061 ns (high edge +0.25)   0.073 ns (low edge -0.05)
fifo_write      0.022 ns (low edge -0.15)    0.073 ns (low edge -0.15)
=============== ============================ ============================

The timing aims of section 5.2 are met on sign-off's figures. Its worst
setup slack of the function mode at ss is +0.453 ns, 0.153 ns over the +0.30 ns aim, on the
register port's read return from ``u_regport.port_addr[5]`` to
``u_regport.reg_rdata[4]``. Its worst hold
slack at ff is +0.051 ns, from ``u_ch0.u_sched.ld_rpre_q[0]`` into the
register file's ``u_regs.dram_tras[0]`` (sign-off's slack check of the release run,
``build/signoff/valerian_amc/report.json``). The last stage's own report
(``build/pnr/13_eco.slack.rpt``) gives the setup slack at ss of each
clock: +0.627 ns on mclk, +4.225 ns on aclk and +4.500 ns on dclk. Its
hold slacks at ff are +0.092, +0.080 and +0.203 ns.

On r111 the trim ran one pass (``build/pnr/12_trim.log``). Before it,
fifo_capture, segtab_capture and fifo_write missed their windows
(fifo_write at ss down to -0.439 ns). The clock-pin slew step resized
13 drivers and copied 4. The domain balance removed the second balance
pad at the ``mclk`` port and, in eight rounds that delayed 82 subtrees
and hastened 3, took mclk's unscheduled flops from 2.683 to 3.463 ns
(0.780 ns of skew) to 2.799 to 3.315 ns (0.515 ns) on the extraction
before the route. Four rounds of the schedule took 22 steps (15, 4, 2
and 1), and 208 changed nets were routed again. On the new extraction
every group met its window, no clock driver stood over the clock-pin
slew bound and mclk's skew stood at 0.542 ns, within 0.1 ns of its aim,
so no further pass ran. The repair round after the trim added 162 hold
cells.

5.4 Revision C
--------------

Revision C (release 3.0) keeps revision B's clock plan and flow. The
figures below are those of layout r114 as the release run of release
3.0 built it (``make signoff`` from a clean checkout at commit 95da89b,
run r115), from its clock report. The following table gives each
domain's flops outside the schedule, the mean arrival at them, their
skew and the insertion delay.

======== ========== ============ ============ ============ ============ ============ ============
Clock    Flops      Mean at ss   Skew at ss   Insertion    Mean at ff   Skew at ff   Insertion
                                              at ss                                  at ff
======== ========== ============ ============ ============ ============ ============ ============
mclk     8,392      3.034 ns     0.387 ns     3.271 ns     1.091 ns     0.147 ns     1.172 ns
aclk     1,413      2.921 ns     0.256 ns     2.982 ns     1.071 ns     0.096 ns     1.090 ns
dclk     93         0.733 ns     0.009 ns     0.737 ns     0.285 ns     0.004 ns     0.287 ns
======== ========== ============ ============ ============ ============ ============ ============

Every limit and every aim of section 5.2 is met, mclk's skew at ss by
0.063 ns and its insertion delay by 0.079 ns. The gated mclk trunk took
two driver levels (13/4) where r111's took three; no setting chose
this, the placement of revision C's gated sinks did. Before the trim the
unscheduled mclk flops spread from 2.699 to 3.233 ns at ss.

The following table gives the smallest margin of each scheduled group
to its window's nearer edge on r114.

=============== ===== ==================== ==================== ============================ ============================
Group           Clock Offset at ss         Offset at ff         Margin at ss                 Margin at ff
=============== ===== ==================== ==================== ============================ ============================
fifo_read       mclk  -0.237 to -0.045 ns  -0.113 to -0.033 ns  0.045 ns (high edge 0.00)    0.033 ns (high edge 0.00)
segtab_clock    mclk  -0.236 to -0.144 ns  -0.086 to -0.032 ns  0.064 ns (low edge -0.30)    0.032 ns (high edge 0.00)
fifo_capture    mclk  -0.025 to +0.193 ns  -0.024 to +0.057 ns  0.025 ns (low edge -0.05)    0.026 ns (low edge -0.05)
segtab_capture  mclk  +0.017 to +0.143 ns  +0.014 to +0.066 ns  0.067 ns (low edge -0.05)    0.064 ns (low edge -0.05)
fifo_write      aclk  -0.120 to +0.060 ns  -0.072 to +0.019 ns  0.030 ns (low edge -0.15)    0.078 ns (low edge -0.15)
=============== ===== ==================== ==================== ============================ ============================

The trim ran two passes: the first resized 15 clock drivers and copied
3, delayed subtrees six times in two balance rounds and took 34 steps of
the schedule in four rounds; the second copied one clock driver that
stood over the clock-pin slew bound on the new extraction. Sign-off's
worst setup slack at ss is +0.448 ns, on the recovery of the ``mclk``
domain's reset at the readback, and its worst hold slack at ff +0.072 ns
(run record 015).

6. Open points
==============

* The SRAM timing views are typical only, with a 10 % derate: the read
  paths' slack that set the targets is an estimate.
* The builder's tree of the free mclk units changes shape with small
  changes upstream (the cut level of the graft moved from 36 to 94
  buffers between r71 and r72), so the trim and the clock report, not the
  clock-tree stage alone, decide each layout.
