.. ==========================================================================
.. 013_pins_kept.rst : revision B on release 1.1's pins, release 2.1
.. ==========================================================================

==========================================
Revision B on release 1.1's pins (2.1)
==========================================

1. Starting point
=================

Release 2.0 (layout r100, commit 89e9976) is revision B signed off, but
its pins are the pin placer's and not release 1.1's: the ``reg_*`` pins
stood from 32 to 239 um on the north edge against 156 to 766 um on r97,
and only 30 of the 1,190 signal pins kept r97's place (run record 012,
section 6). Revision B must keep release 1.1's pins and pin order. Three
layouts with those pins had failed: r101 (mclk insertion 3.84 ns at ss),
r103 (pin shapes off the 5 nm grid, sign-off failed) and r104 (the
segment table's clock group out of its window). This record covers the
layouts r106 to r111 and the release run of 2.1. Figures are the flow's
own (the clock report on the extracted parasitics, the last stage's
slack report) unless a sign-off run is named.

2. Pins drawn from release 1.1's DEF
====================================

r103's pins came from a list of centres in microns rounded to 1 nm, so
shapes of odd half-nanometre centres fell off the grid. The pin list now
holds each shape's corners in database units, placement included
(``scripts/pin_list.py``, from the routed DEF of r97 as ``make route``
rebuilt it at its release commit ea3e7c9), and the floorplan stage draws
each pin's box from it by odb, with no pin placer. The list equals the
pins of r97's stage-6 DEF and its routed DEF. Every placed DEF below
passed the floorplan check's comparison with it, and the routed DEFs of
r106, r107, r109 and r111 equal it (``scripts/pin_list.py --compare``).

The floorplan check compares every signal pin of the placed DEF with the
list. A copy of r106's placed DEF with ``reg_addr[0]`` moved by 5 nm
fails it:

.. code-block:: text

   FAIL pin file: 1190 signal pins, 1 unlike flow/pins_1.1.txt ['reg_addr[0]']
   FLOORPLAN CHECK FAIL (1 failed)

3. Layouts
==========

r106 kept r100's clock-tree settings and changed only the pins. Its
placed DEF equals those of r107, r109 and r111 (compared), whose changes
lie in later stages. The trunk took 49 taps and three driver levels
(17/6/2), and the graft 36 sinks at its fourth level (10/4). The trim
passed in one pass, and the clock report passed at ss and ff. Run again with r102's trunk span of 900 um (r107),
the trunk took two levels (17/5), and the trim failed exactly as on r104:
the segment table's ``clk0`` branch stayed at -0.597 ns at ss at its
slowest size with two extra cells, against a window from -0.30 ns.

The following table gives the layouts of this record. Skew and insertion
are mclk's at ss.

===== ============================================== ========= ========== ============ ==========================
Run   Change                                         Skew      Insertion  Setup, mclk  Outcome
===== ============================================== ========= ========== ============ ==========================
r106  pins from the list; r100's clock settings      0.537 ns  3.364 ns   +0.628 ns    sign-off trial: clocks
                                                                                       failed (151.06 ps at tt)
r107  r106 with r102's trunk driver span of 900 um   -         -          -            trim failed: segtab_clock
                                                                                       -0.597 to -0.027 ns at ss
r108  r106 with the trim's balance also over the     0.497 ns  3.381 ns   +0.630 ns    not kept
      clock drivers (pads ahead of leaves and gates,
      gates upsized)
r109  r108 with further passes while over either aim 0.432 ns  3.442 ns   -            not kept
r110  r106 with the clock-pin slew bound at 0.23 ns  0.908 ns  3.496 ns   -            clock report failed
r111  r106 with the bound at 0.235 ns                0.543 ns  3.371 ns   +0.627 ns    sign-off trial: clocks
                                                                                       pass; released as 2.1
===== ============================================== ========= ========== ============ ==========================

A partial sign-off run on r106 (without ``--record``) passed 28 checks
and failed two. Its ``record`` check failed because r106 is not the
recorded layout (wire length 3.564e+06 against r100's 3.4121e+06 um), as
it must outside a recorded run. Its ``clocks`` check failed on one aclk
leaf:

.. code-block:: text

   FAIL  clocks       20 of 22 items passed, 867 s
           fail slew/func/tt_025C_1v80: 151.06 ps (at most 150), u_ingress.ev_data[10]$_DFFE_PN0P_/CLK; 31 of 10178 pins over

The 31 pins are the loads of one leaf clkbuf_16 of aclk,
``clkbuf_leaf_8__0865_``, at 0.2393 ns at ss on the flow's extraction,
under the trim's clock-pin bound of 0.24 ns. That bound stood for 150 ps
at tt with a ratio of 1.73 between the corners (r70: 0.289 ns at ss,
0.167 ns at tt); on this leaf the ratio is 1.58. At 0.23 ns (r110) the
first pass resized 17 drivers and copied 6, the second pass put buffers
and gate copies beside 9 flops, and mclk's skew at ss rose to 0.908 ns,
over its 0.6 ns limit. At 0.235 ns (r111), 150 ps with the ratio of 1.58
less 1 %, the trim took one pass, resized 13 drivers and copied 4, and
its sign-off trial passed the clocks check.

4. Margins against the aims
===========================

Revision B aims at 0.45 ns of mclk skew and 3.35 ns of insertion delay at
ss (clocking document, section 5.2). With release 1.1's pins neither aim
is met. On r106 the trunk's three driver levels put the subtrees' inputs
at 1.4 to 1.7 ns, and the graft's balance puts two or three pads ahead of
each free subtree. Inside a subtree the flops behind a gate and a buffer
come about 0.54 ns after flops on a leaf beside them: the latest flops
(3.364 ns) hang on an sdlclkp_2 and a clkbuf_16 behind it, the earliest
(2.827 ns) directly on scheduler gates. The trim's balance moves whole
subtrees, so it cannot close a spread that lies inside one.

Two changes of the trim's balance were tried and not kept. r108 ran the
same rounds over the cells that drive the flops' clock pins: a pad ahead
of a driver of early flops, and the gate ahead of the latest flops one
size up. The rounds brought the skew to 0.438 ns on the extraction before
the route, but routed it was 0.497 ns, and the latest flops were then
the record manager's behind a gate on the same leaf as the upsized one,
at 3.381 ns (3.357 ns on r106). r109 also ran further passes while over
either aim: its second pass removed the pad at the ``mclk`` port ahead
of the latest flops, which moved the earliest arrivals 0.13 ns and the
latest 0.07 ns later, and it ended at 0.432 ns and 3.442 ns. r111, the release layout, keeps the margins in the
following table against the limits; the skew margin is larger than
release 1.1's, the insertion margin smaller.

====================== ======== ======== ================== ================== ==================
Figure                 Limit    Aim      r97 (release 1.1)  r100 (release 2.0) r111 (release 2.1)
====================== ======== ======== ================== ================== ==================
mclk skew at ss        0.60 ns  0.45 ns  0.581 ns           0.426 ns           0.543 ns
mclk insertion at ss   3.50 ns  3.35 ns  3.213 ns           3.166 ns           3.371 ns
mclk skew at ff        0.60 ns  0.45 ns  0.210 ns           0.164 ns           0.226 ns
mclk insertion at ff   3.50 ns  3.35 ns  1.134 ns           1.148 ns           1.230 ns
Setup at ss, sign-off  0 ns     +0.30 ns +0.472 ns          +1.409 ns          +0.453 ns
Hold at ff, sign-off   0 ns     0 ns     +0.074 ns          +0.061 ns          +0.051 ns
Clock-pin slew at tt   150 ps   -        passes             145.2 ps           147.1 ps
====================== ======== ======== ================== ================== ==================

5. Release run
==============

The release run (r112) is ``make signoff`` from a clean clone at commit
621bef5. It built r111 again byte for byte (the last stage's database,
the routed DEF and netlist, both extracted parasitics and the chain
list, compared with the build of the main checkout) and gave SIGNOFF
PASS: 28 checks, recorded in ``runs/signoff.csv``. Its lock check is not
applicable in a clone outside the work folder; in the main checkout it
passes. Every own measure passed (clock report, hold buffers, idle
power, floorplan check with the pin file, chain flush, four-state reset,
count-bus spread and the bench with the synchroniser model, 24 of 24
runs after both runs on release 1.1's RTL failed as they must), and
``make handoff`` wrote the views and passed every check. The whole run
took 62 min. Excerpts are in ``runs/rc/``.

The following table gives the release layout against release 1.1's r97
and release 2.0's r100. Slack figures are sign-off's, skew and insertion
delay the clock report's.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - r97 (release 1.1)
     - r100 (release 2.0)
     - r111 (release 2.1)
   * - Pins
     - release 1.1's
     - the pin placer's
     - release 1.1's
   * - Setup at ss, function
     - mclk +0.472, aclk +3.490, dclk +3.761 ns
     - mclk +1.409, aclk +3.515, dclk +3.930 ns
     - mclk +0.453, aclk +4.196, dclk +4.609 ns
   * - Hold at ff, function
     - mclk +0.074, aclk +0.082, dclk +0.193 ns
     - mclk +0.061, aclk +0.078, dclk +0.197 ns
     - mclk +0.051, aclk +0.068, dclk +0.199 ns
   * - mclk skew, ss / ff
     - 0.581 / 0.210 ns
     - 0.426 / 0.164 ns
     - 0.543 / 0.226 ns
   * - mclk insertion, ss / ff
     - 3.213 / 1.134 ns
     - 3.166 / 1.148 ns
     - 3.371 / 1.230 ns
   * - aclk skew and insertion, ss
     - 0.277 / 3.089 ns
     - 0.270 / 2.659 ns
     - 0.162 / 2.828 ns
   * - Hold buffers
     - 0.46 % (558 cells)
     - 0.52 % (616 cells)
     - 0.31 % (399 cells)
   * - Idle power
     - 12.4 %
     - 11.0 %
     - 11.9 %
   * - Total power, tt (estimate)
     - 176.2 mW
     - 174.5 mW
     - 176.2 mW
   * - Standard-cell area placed
     - 533,118 um2
     - 533,912 um2
     - 537,043 um2
   * - mclk's worst path at ss, sign-off
     - the register port's read path
     - the refresh counter's loop
     - the register port's read return

The register port's four path sets at placement keep +3.50, +3.32,
+4.71 and +1.85 ns (pins to port, port to pins, port to file, read
return) against mclk's worst of +0.429 ns, the record manager's adder,
so no set is mclk's worst there, as the floorplan document's derivation
expects. Routed, the flow's timer gives +2.409, +3.074, +3.044 and
+0.678 ns against mclk's worst of +0.627 ns (``make regport-slack``, run
by hand on the same layout), and sign-off finds the read return
mclk's worst at +0.453 ns:

.. code-block:: text

   Startpoint: u_regport.port_addr[5]$_DFFE_PN0P_
   Endpoint: u_regport.reg_rdata[4]$_DFFE_PN0P_
      3.1040 ^ u_regport.port_addr[5]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
      5.4621 v u_regs._0307_/X (sky130_fd_sc_hd__or4b_1)
      8.2245 v rebuffer10208/Y (sky130_fd_sc_hd__inv_2)
     11.4373 ^ u_regs._0474_/Y (sky130_fd_sc_hd__o221ai_1)
     13.5664 ^ rebuffer10725/X (sky130_fd_sc_hd__buf_4)
     14.0282 ^ u_regport.reg_rdata[4]$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrtp_1)
     14.9124 ^ u_regport.reg_rdata[4]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
      0.4533   slack (MET)

The two crossings take 2.76 and 2.13 ns of repeaters and wire, the
address decode's or4b_1 1.37 ns, and the capture clock arrives 0.19 ns
before the launch clock, which passes the port's clock gate and the
builder's clkbuf_16 behind it. On r100 the same set kept +1.682 ns in
the flow's timer; what moved it on r111 was not traced further.

6. Not run or not judged
========================

* The aims of 0.45 ns of mclk skew and 3.35 ns of insertion delay at ss
  are not met (section 4); the limits are.
* The clock-pin bound of 0.235 ns rests on the ratio of one leaf (r106);
  other layouts may need another.
* The trim's balance over clock drivers (r108, r109) was judged on this
  outline and these pins only.
* The register port's read return is mclk's worst in sign-off on r111
  (+0.453 ns); the cause of its loss against r100 and against placement
  was not traced beyond its path report.
* r107 to r110 were run to the stage named in runs.csv only; no sign-off
  run was made on them.
