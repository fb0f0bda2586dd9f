.. ==========================================================================
.. 014_eco2_guard.rst : ECO 2 on release 2.1's spare cells
.. ==========================================================================

=============================================
ECO 2 on release 2.1's spare cells (2.2)
=============================================

1. Starting point
=================

Release 2.1 (layout r111, commit 621bef5) holds 50 clusters of spare
cells. ECO 2 (ECO 2 document) uses them, by metal alone, for two changes:
timing writes with the scheduler on are ignored and flagged in STATUS bit
10, and ID tells the revision. This record covers the directed run on
revision B, the trace of the register port's read return that decided
where the new gates stand, the ECO layouts tried (e2a to e2p) and what
failed or went unchecked. Figures are the flow's own timer at ss on the
ECO stage's extraction unless a sign-off run is named.

2. The read return on r111
==========================

The read return runs from a port address register at the west strip's
north end down to the register file's decode and read multiplexer in the
south band and back to a read-data register, in one cycle. It is mclk's
worst path in sign-off on r111 (+0.453 ns). It had +1.854 ns at
placement and +0.678 ns routed in the flow's timer. Timing each stage's
database at ss puts the loss in three places:

=============================================== ========== =========
Step                                            Worst      Change
=============================================== ========== =========
Placement, typical wire values (the stage's     +1.854 ns
own report)
The same placement, wire values of max RC       +1.294 ns  -0.560 ns
Clock trees built (7_cts)                       +1.297 ns  +0.003 ns
Repair (8_repair)                               +1.813 ns  +0.516 ns
Routed and extracted (11_finish)                +0.683 ns  -1.130 ns
Trim and repair round (12_trim, 13_eco)         +0.678 ns  -0.005 ns
=============================================== ========== =========

With 1.8 to 2.6 ns of slack on placement's estimates, the repair rebuilt
both crossings (1.7 and 1.6 mm) with minimum-size inverters (inv_2 and
clkinv_2, each driving about 460 um and 92 fF). On the same estimates
that took the outbound crossing from 0.67 to 1.40 ns a millimetre and the
return from 0.83 to 1.12 ns, against the floorplan document's 0.6 ns. The
routed wires added 1.13 ns: the global route lengthened the return's lower
leg and the file's decode and multiplexer nets by 1.3 to 2.0 times their
Manhattan length, so these weak drivers saw 21 to 85 % more load, and
0.75 ns of the loss lies inside the file in the south band. The long
legs run on met4, the short ones on met3, and on met4 the extracted
capacitance is within 8 % of the estimate.

The capture clock arrives 0.184 ns before the launch clock. Both come
through the shared trunk, ``trunk_0_free_drv2_38638`` (a clkbuf_16 driving
2,778 um up to the north-west corner, 490 fF and 0.742 ns of slew at ss
in the flow's timer), which gives 0.081 ns of the difference; the rest is
the 5 % derate on 2.07 ns of shared trunk. The flow's timer credits that
common path back (0.197 ns); without the credit the pair reads +0.481 ns,
near sign-off's +0.453 ns, so the 0.2 ns between the flow and sign-off on
this path is the shared trunk's derate. Hold on the read return at ff is
+1.294 ns at worst: it is not near mclk's worst hold.

So the read return has no margin to carry new gates on its crossings, and
a new term is cheapest where its select and its data already stand. The
ID select and the STATUS select and flag stand beside the file's
multiplexer in the south band, and the return of each bit starts there
with a repeater (bit 10's 3 um from the multiplexer, bit 5's 184 um). The
patch puts its gates ahead of those repeaters. Through the trial layouts
below, every extra load on the file's decode nets showed on other bits'
read returns, since they share them.

3. The directed run on revision B
=================================

The run ``guard`` of the patched bench fails on revision B's RTL by its
own BENCH FAIL, with 4,126 of 207,460 checks failed. The first lines:

.. code-block:: text

   [283.4 ns] CHECK FAILED: first read after reset: ID 414d4301
   [5779.4 ns] CHECK FAILED: written with sched_en = 1: DRAM_T0 reads 2d32aaaa, 120d5555 expected
   [5815.4 ns] CHECK FAILED: DRAM_T0 written with sched_en = 1: STATUS 00000181, timing_ignored 1 expected
   [6751.4 ns] CHECK FAILED: written with sched_en = 1: DFI_T reads 00071717, 00180808 expected
   [78007.3 ns] guard: 207460 checks, 4126 failed
   BENCH FAIL

In traffic the DDR3 checker reports the taken DRAM_T0 write (tRCD: WR 5
after ACT). Two wrong copies of the patched RTL fail it too, one whose
flag a DFI_CTRL write never clears (36 checks failed) and one that takes
DFI_T writes with the scheduler on (2,324; the checker reports write data
enabled with no write due). On the patched RTL it passes, alone and as
``registers,guard``, with and without the synchroniser model.

4. ECO layouts
==============

Every layout below keeps each cell and its place (the stage fails
otherwise) and is routed clean. The following table gives each layout,
its change and its outcome. "met4" says whether any wire or via on met4
or above differs from r111, by a comparison of the DEFs' nets.

===== ============================================ ====== ============== ==========================
Run   Change                                       met4   mclk setup, ss Outcome
===== ============================================ ====== ============== ==========================
e2a   gates at the read-data registers, decode     moved  -              stage refused: the
      from the port registers, the flag sent                             router's antenna cure
      north on two buf_4; router up to met4                              added a buffer
e2b   gates at the file's multiplexer; antenna     moved  -0.420 ns      a nor2_1 driving 222 um
      cure off                                                           to a far inverter
e2c   gates placed along each path from its        moved  +0.615 ns      new nets on met4,
      inputs                                                             neighbours moved (16 nets)
e2d   other nets dont_touch, changed nets first    moved  -              52 nets changed
e2e   other nets' wires fixed, router up to met4   moved  -              new nets still on met4
e2f   router up to met3, every other net fixed     kept   -              6 violations at spare
                                                                         pins after three calls
e2g   only nets with wire on met4 held             kept   +0.366 ns      bit 5's nand2_1 drives
                                                                         184 um
e2h   loads counted twice in the rule              kept   +0.447 ns      bit 5 as above
e2i   mux2 for both bits, A0 on a decode           kept   -1.892 ns      a nor3b_1 decode drives
                                                                         a long branch
e2j   mux2, A0 on write_n                          kept   +0.213 ns      mux2_1 slow
e2k   buf_4 beside bit 5's nand2                   kept   +0.452 ns      bit 10's nand2 in a far
                                                                         cluster
e2l   o21ai for bit 10                             kept   +0.579 ns      sign-off trial: the
                                                                         nand4's tap on the
                                                                         nor3b_1 decode over its
                                                                         load limit
e2m   STATUS select from the file's and2_4 (met4)  moved  +0.613 ns      the branch pass routed
                                                                         the net anew
e2n   a repeater for the nor3b_1 decode (mux2, or  kept   -0.751 to      the decode's path slowed
      nor4 and a22oi, or a buf_4 with bit 5's            +0.400 ns      by 1.5 to 2.4 ns, or
      buf_4 in the next cluster)                                         bit 5's wire
e2o   decode at the port registers, sent south on  kept   +0.394 ns      new loads on mclk's
      seven repeaters                                                    worst launches
e2p   STATUS select from the and2_4, its pin       kept   +0.614 ns      released
      joined after the first routing pass
===== ============================================ ====== ============== ==========================

The router behaved as follows, and the stage follows from it. With met4
in its range it puts short new wires on met4 and moves neighbours' wires,
also with other nets marked dont_touch (e2c, e2d); with met3 as its top it
routes anew every net with wire on met4 that is not fixed (e2f, first
try: 288 nets). The incremental global route removes the wires of every
net whose pins change, so a net with wire on met4 that gains a pin loses
its met4 wire (e2m). The released stage therefore holds every net with
wire on met4 or via3 (wires fixed), routes the changed nets with met3 as
the top layer, lets nets on met1 to met3 alone move to make way, and joins
the one net with wire on met4 that gains a pin only after that pass, in a
second pass with every other net held.

The trial sign-off on e2l (logic, timing, layout and decks) failed only
``electrical``:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 166 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_regs._0317_/Y 32.94 fF (at most 27.48)

5. The released layout
======================

e2q is e2p with a spare buf_4 between the STATUS select's nand4 and bit
10's o21ai. On e2p the nand4_1 drove that 330 um itself, and the trial
sign-off's electrical check failed on it; every other check passed, and
setup at ss was +0.430 ns:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed, 951 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst spare_south_5_nand40/Y 88.17 fF (at most 48.53)

On e2q a trial of electrical, slack, frozen, antenna and routing passed,
and the release run below signs it off. The patch script's report gives
15 spares, 35 nets changed, 92 registers proved (184 z3 proofs, each
equal), and the one net with wire on met4 that gains a branch,
``u_regs._0170_``. The stage held 5,611 nets with wire on met4 or via3.

6. Release run
==============

The release run (r113) is ``make signoff`` from a clean clone at commit
a1b33fd. It built r111 again byte for byte (the last stage's database and
the routed DEF, compared with those of release 2.1's release run r112) and
signed it off again: SIGNOFF PASS, 28 checks, with the figures of r112
(``runs/signoff.csv`` unchanged), every own measure passing and the
hand-off views checked. It then built e2q, byte for byte the layout of
the main checkout's build, and gave:

.. code-block:: text

   PASS  frozen       11 of 11 items passed, 378 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       24 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS valerian_amc-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

Sign-off's figures for e2q: cells added, removed, resized and moved 0;
nets rerouted 61; wire on met4 603,558 um, as on r111, and 1,877 um more
on met1 to met3; setup at ss +0.430 ns and hold at ff +0.055 ns; IR drop
0.042 %; coverage 99.7 % of lines and 97.9 % of branches; mutants 29 of
30 and 19 of 20 (the survivors of revision B). The ECO's own measures
passed, 9 of 9: equivalence of the ECO netlist with the patched RTL,
clock report, hold buffers, idle power (11.9 %), floorplan check, chain
flush (8 chains, 10,179 flops), four-state reset, count-bus spread and
the run guard (it fails on revision B's RTL with 4,126 of 207,460
checks, passes on the patched RTL with 115,670 checks, and the twelve
runs with the synchroniser model pass); the hand-off views and both
modes' constraints passed their checks. The lock check is not applicable in a clone outside the
work folder; in the main checkout it passes. The ECO document (section
6) gives e2q against r111.

7. Not checked
==============

* The mclk setup of the read return from ``port_addr[5]`` to
  ``reg_rdata[4]`` falls from +0.453 to +0.430 ns in sign-off, on a path
  that no new gate lies on; the loads that the patch adds on the file's
  select nets and the neighbours moved on met1 to met3 were not traced
  to it one by one.
* The run ``guard`` does not cover the flag's flop in scan; the chain
  flush does.
* A timing write taken right after ``sched_en`` falls with a run in
  flight (design review, E2-2) and a DCMD write after a refresh (E2-5)
  were not tested.
