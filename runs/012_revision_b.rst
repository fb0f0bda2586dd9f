.. ==========================================================================
.. 012_revision_b.rst : revision B, from its RTL to the release run
.. ==========================================================================

=====================================
Revision B: RTL, layout and release
=====================================

1. Starting point
=================

Release 1.1 (layout r97) is signed off; release 1.2 (ECO 1 on r97) is not,
because its patch lies on the register port's read path. Finding E1-1 of
the design review is an open fault of high severity: after a record that
stopped with a write FIFO full in the ``aclk`` view, the next record drops
and counts three words. Revision B changes the RTL in three points (block
specification, section 14) and lays the design out again on outline 1.1:
the E1-1 fix, ECO 1's count reads, and the register port split by its data
flow. Figures below are the flow's own (placement estimates at ss, the
clock report on the extracted parasitics) unless a sign-off run is named.

2. E1-1 on release 1.1's RTL
============================

The bench run ``startfull`` was written from the ports and registers
document, section 2, before it was run on any RTL. On release 1.1's RTL
(``git archive ea3e7c9 rtl``, the bench at ``+reg_ack_cycle=1``) it fails.
Each start after a stop with the write FIFOs full drops and counts three
words, whose addresses the next words then take, and each start after a
stop with the event FIFO full refuses its first trigger:

.. code-block:: text

   [1077223.4 ns] CHECK FAILED: start 1 after a stop with the write FIFOs full: DROPS 3
   [1077247.4 ns] start 1 after a stop with the write FIFOs full: aclk 0.25 ns ahead, write phase 0,
                  first stored word 13, sent 95.8 ns after the run write, its trigger accepted, DROPS 3, REFUSED 0
   [1085983.3 ns] CHECK FAILED: ch0: stored word 8 (sent word 18) written at 0x000008, expected 0x000028
   [1088431.4 ns] start 2 after a stop with the event FIFO full: aclk 0.25 ns ahead, write phase 0,
                  first stored word 10, sent 47.8 ns after the run write, its trigger not accepted, DROPS 0, REFUSED 1
   [1190659.3 ns] startfull: 2858872 checks, 2700 failed
   BENCH FAIL

The event FIFO's part was not in finding E1-1's text; the run found it.
On revision B's RTL all eight starts accept the trigger on their first
stored word, read DROPS and REFUSED as 0, and the first stored word
follows the run write by the same time after either kind of stop (47.8,
51.4, 55.1 and 59.8 ns at the four write phases). The datapath unit bench
shows the cause at the unit: with the acquisition gate shut and ``mclk``
reading a full FIFO, release 1.1's full flags never fall (778 errors);
revision B's fall three and one ``aclk`` edges after the room.
``make bench-meta`` repeats the release 1.1 run in every release run.

3. Register port
================

The floorplan document, section 10.2, derives the split's slack from
r97's placed path: about 3 ns or more on every path, against -0.23 ns on
r97's register path at placement. The derivation was committed with the
region that holds the port (commit 7101f31), after the first placement
r98 had been run and before any layout was judged; it uses r97's figures
alone. The following table gives the derived figures beside those of the
placements (ideal clocks) and of the release layout (``make
regport-slack``: the flow's timer, propagated clocks, the extracted
parasitics at ss).

================== ========= ========= ========= ==============
Path set           Derived   r98       r99       r100 routed,
                             placed    placed    ss
================== ========= ========= ========= ==============
regport_in         +3.0      +3.79     +3.80     +2.907
regport_out        +3.5      +3.82     +3.83     +3.277
regport_file       +7.0      +4.47     +4.51     +3.345
regport_return     +4.6      +2.20     +2.32     +1.682
mclk worst         -         +0.708    +0.735    +1.234
================== ========= ========= ========= ==============

The writes to the file keep less than derived: the placed write decode
drives the enables of the file's 257 registers through weak gates, which
the repair sizes up. The read return keeps 2.2 ns at placement, 2.4 ns
less than derived, for the same reason: the multiplexer's gates come from
synthesis at the sizes of short wires, and the placement estimate times
them over the 2,100 um crossing. None of the four sets is mclk's worst at
placement; the worst is the record manager's adder from ``rec_pre`` to
``reads_high``, as on r97. On the routed layout each set keeps 1.7 ns or
more at ss and 4.3 ns or more at ff; mclk's worst is the refresh
counter's loop, +1.234 ns in the flow's timer and +1.409 ns in
sign-off. The routed figures count the clock tree's arrivals and the
routed wires, where the placed ones take ideal clocks; the cause of each
set's loss between them was not traced.

4. Clock trees
==============

r98 was the first layout of revision B, without spare cells. Its trim
copied six clock gates in the first pass and put a buffer beside each of
six flops still over the clock-pin slew bound in the second. Those flops
(``u_ch1.u_sched.run_q``, ``u_rec.reads_high``) became mclk's latest, at
3.40 ns at ss against 3.30 ns for the trunk's latest:

.. code-block:: text

   2.400 ^ clkbuf_leaf_7_mclk/X (sky130_fd_sc_hd__clkbuf_16)
   3.072 ^ trim_copy_3/GCLK (sky130_fd_sc_hd__sdlclkp_4)
   3.395 ^ trim_pin_buffer12321/X (sky130_fd_sc_hd__clkbuf_8)
   3.395 ^ u_ch1.u_sched.run_q[1][26]$_DFFE_PN0P_/CLK

The trim now copies the gate beside such a flop in its later passes
(clocking document, section 5.1). From r98's routed database (r98t) that
gave three copies in place of six buffers and took mclk's skew at ss from
0.518 to 0.466 ns and its insertion from 3.400 to 3.373 ns; the latest
flops are then the record manager's behind a gate and a buffer of the
tree builder. r99, with the spare cells, needed no second pass: skew
0.426 ns and insertion 3.166 ns at ss, 0.164 and 1.148 ns at ff.

5. Spare cells and the idle-power measure
=========================================

The spare cells (floorplan document, section 9.6) left every check of
stage 6 and the floorplan check passing once the check left spare flops
out of the scan coverage; the chain flush passes on stage 6's netlist.
The idle-power measure then failed on r99:

.. code-block:: text

   POWER full driver pins 40979 (clock 168, input 50, propagated 689, unknown 1275, vcd 38797), 740 estimated
   POWER RATIO FAIL: 740 of 40979 driver pins have estimated activity in full; ...

The spares' open outputs have no net, for which the timer returns NULL,
and the count took them for driven nets. With open pins left out, 0 pins
are estimated and the ratio is 11.0 % (6.406 of 58.067 mW).

A partial sign-off run on r99 (trial1: size, equiv, rtl, structure,
crossings, placement, macros, grid, routing, antenna, slack, clocks,
electrical, sdc, constrained, exceptions, corners, parasitics, drc, lvs)
passed all 20 checks with the spares in place.

6. Release 1.1's pins
=====================

The first release run, ``make signoff`` from a clean clone at commit
d5b8705, built r100, byte for byte the layout r99, and gave SIGNOFF PASS
with every own measure passing. Two of the project's own checks failed
on the spare cells there: CI's placed check (the spares' supply pins not
yet joined at stage 6, and their tied clocks counted as unclocked
registers) and the hand-off's constraint check (the same clocks, 49 lines
in each mode). Commits 321ed71 and aa70965 mend both; from a clean build
the first wrote r100's final.def, final.v and parasitics byte for byte.

While the integration notes were brought up to r100, its pins turned out
to differ from release 1.1's. The floorplan stage gave each edge's ports
to the pin placer within their spans, which spread them anew for the new
netlist: the ``reg_*`` pins stood at 32 to 239 um, against 156 to 766 um
on r97, and the north edge's order changed. Revision B must keep release
1.1's pins and pin order, so the floorplan stage was made to place each
pin where a list written from r97's routed DEF put it (commit b37a023,
withdrawn at 6f1bf02).

With r97's pins (r101) the placement barely moved, but both clock trees
came out a level deeper. The trunk's drivers went 14/7/2 against 14/4,
since its second level split at the span of 1,400 um. The builder's tree
of the free units was grafted at its fifth level, whose 141 sinks took
drivers 32/8/2 against 11/4. After the trim mclk ran from 3.329 to
3.840 ns at ss: an insertion delay over the 3.5 ns limit.

.. code-block:: text

   TRUNK u_cg_mdp.u_icg   sinks  6710 taps  44 drivers by level 14/7/2
   GRAFT clkbuf_0_mclk: 26 upper buffers removed, 141 sinks at level 5, drivers by level 32/8/2
   TRIM balance mclk on the new extraction: 3.329 to 3.840 ns, skew 0.511 ns

Two changes followed, each on r101's placement:

* The trunk's driver span became 900 um at the first level and 1,800 um
  at the second, so that a second-level driver spans half the band and
  the east strip's foot. The trunk then took two levels (13/5); the
  graft was unchanged, and mclk's insertion was 3.525 ns.
* The graft went one level up where the first level of 16 buffers or
  more would hang more than 80 sinks on the root. With both changes
  (r102) the graft took 28 sinks at the fourth level and drivers 8/2,
  and mclk ran from 2.885 to 3.385 ns after the trim: skew 0.500 ns and
  insertion 3.385 ns at ss, within the limits and over the aims of 0.45
  and 3.35 ns.

A trial with six loads a driver in place of five (with the old span and
the graft change) took the trunk to 12/4, but mclk ended at 3.002 to
3.501 ns and a scheduled group outside its window, so the trim stage
failed. These trials ran the clock-tree stage by hand, first without
the tree builder's own options, which the make include exports; those
runs were discarded.

The release run of these scripts, at commit b7fb644 (r103), built r102's
layout byte for byte and failed sign-off on routing, antenna, drc and
electrical. The pin list had given each shape's centre rounded to 1 nm,
and the shapes drawn from it lay 0.5 nm off the 5 nm manufacturing grid;
the detailed router could not close them, and its last round left the
antennas unrepaired:

.. code-block:: text

   [ERROR DRT-0416] Term dclk contains offgrid pin shape. Pin shape ( 2388480 1647833 ) ( 2388620 1648323 ) ...
   antenna nets 1072 nets break an antenna rule: dfi0_rddata[109] on met4 at input12/A (ratio 806.84, at most 400.00) ...
   drc rule/m2_OFFGRID 1886 of 'x.1b : OFFGRID vertex on m2' ...

Drawn as r97's DEF draws them, in database units (r104), the pins were
r97's to the unit, but the placement moved with them (44 trunk taps
became 49), and the trim ended with the segment table's two clock pins
0.57 ns apart at ss, out of their window:

.. code-block:: text

   TRIM after segtab_clock     mclk  target -0.15  ss -0.597 to -0.027  ff -0.193 to +0.012  MISSED
   TRIM FAIL: groups outside their windows on the new extraction

Three layouts with release 1.1's pins thus missed the clock targets or
sign-off, each for another reason, and the session's time did not allow
a fourth. The flow went back to the pin placer's pins and to the
clock-tree settings of r100 (commit 6f1bf02), and release 2.0 is r100.
Its pins and pin order are not release 1.1's; that stays open, with the
attempts above as its record.

7. Release run
==============

The release run (r105) is ``make signoff`` from a clean clone at commit
89e9976, whose flow is that of aa70965: it built r100 again, byte for
byte as the first release run had, and gave SIGNOFF PASS (28 checks,
recorded in ``runs/signoff.csv``). Every own measure passed, and the
hand-off views were written and checked (excerpts in ``runs/rb/``). The
following table gives the release layout against release 1.1's r97.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - r97 (release 1.1)
     - r100 (release 2.0)
   * - Setup at ss, function, sign-off
     - mclk +0.472, aclk +3.490, dclk +3.761 ns
     - mclk +1.409, aclk +3.515, dclk +3.930 ns
   * - Hold at ff, function, sign-off
     - mclk +0.074, aclk +0.082, dclk +0.193 ns
     - mclk +0.061, aclk +0.078, dclk +0.197 ns
   * - mclk skew, ss / ff
     - 0.581 / 0.210 ns
     - 0.426 / 0.164 ns
   * - mclk insertion, ss / ff
     - 3.213 / 1.134 ns
     - 3.166 / 1.148 ns
   * - aclk skew and insertion, ss
     - 0.277 / 3.089 ns
     - 0.270 / 2.659 ns
   * - Hold buffers
     - 0.46 % (558 cells)
     - 0.52 % (616 cells)
   * - Idle power
     - 12.4 %
     - 11.0 %
   * - Synthesised cells (sign-off)
     - 29,669
     - 30,428
   * - Standard-cell area placed
     - 533,118 um2
     - 533,912 um2
   * - Register port's worst set, ss
     - the read path, mclk's worst: +0.472 ns (sign-off)
     - read return +1.682 ns (flow); mclk's worst +1.409 ns (sign-off), the refresh counter

Every aim of the clocking document, section 5.2, is met on r100: mclk's
skew at ss keeps 0.174 ns to its limit (0.019 ns on r97).

8. Not run or not judged
========================

* Release 1.1's pins and pin order are not kept (section 6); the attempts
  r101 to r104 are the record here. Run record 013 continues with r106
  to r112, which keep them (release 2.1).
* The trim's gate copies of its later passes were judged on r98 only;
  r99 and r100 needed one pass.
* The register port's routed path sets were measured by hand (``make
  regport-slack``) on a build equal to the release layout; the cause of
  their loss against placement was not traced.
* The synchroniser model puts the aclk-side synchronisers in their
  aperture only in startfull's drains (specification, section 13.1).
