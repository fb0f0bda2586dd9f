.. ==========================================================================
.. 011_eco1_counts.rst : ECO 1, count clears, on layout r97
.. ==========================================================================

===========================================
ECO 1: count clears on release 1.1's layout
===========================================

1. Fault and evidence
=====================

Release 1.1 clears DROPS and REFUSED in one ``aclk`` step at a record
start, and a synchroniser can capture a mix of the old and the new Gray
codes (ECO 1 document, section 1). The RTL bench cannot show it, since its
synchronisers take every bit at the same edge. The directed run
``counts`` of the patched bench, built with the synchroniser model in
place of ``amc_sync`` (``make eco-meta``, seed 1), ends 16 records with
drops and refusals (one at 0xFFFF drops) and reads both counts as fast as
the register port allows around each start. On the released RTL it
fails; the following lines are from its log.

.. code-block:: text

   start 6: 1 reads neither the final count nor 0, first DROPS 00000164 at edge 9, final count 0155
   start 14: 1 reads neither the final count nor 0, first DROPS 000000c5 at edge 9, final count 0155
   start 1: 1 reads of the final count from the start edge on, first DROPS 0000ffff at edge 8, stopped = 0 read at 6
   FIGURE counts_starts 16
   FIGURE counts_clear_in_aperture 4
   FIGURE counts_reads_neither 2
   FIGURE counts_reads_late 12
   BENCH FAIL

The clear fell in the model's aperture in 4 of the 16 starts, and the
read caught the mixed code in 2 of them (0x164 and 0xC5, against a final
count of 0x155 and a new count of 0). The late reads of the other 12
starts do not need the model: the released clear reaches the read two to
three cycles after STATUS.stopped falls. On the patched RTL the same run
passes with the same 16 starts and 4 clears in the aperture, 0 mixed and
0 late reads.

2. Patch
========

The patched RTL was synthesised with the block's script (30,263 cells,
``make eco-synth``). ``scripts/eco_cones.py`` then compared it with r97's
netlist. Two forms of the RTL change were tried, both with the same
flags.

=========================================== ====== ===== ====== ========
RTL form                                    copied swept proved layout
=========================================== ====== ===== ====== ========
flag inside the DROPS and REFUSED read mux  103    182   82     not run
flag as a mask at ``reg_rdata``'s input     58     84    58     kept
=========================================== ====== ===== ====== ========

The table gives the gates copied, the cells swept and the nets proved
equal by z3. With the mask at the register's input the new cone keeps
most of the released read mux, so the copy is 3 to 4 gates a bit and the
two flags' logic. Before z3's proofs were added, the whole cone was
copied (196 cells, 353 swept) and the stage's first route left mclk at
-41 ns at ss: the copied decode drove the read mux's 0.17 pF nets from
minimum sizes.

3. Layout attempts
==================

Every attempt starts from r97's database (``build/pnr/13_eco.odb``); the
figures are the stage's own (``flow/eco1_counts.tcl``, extraction of each
corner) unless marked sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 40 26 26

   * - Run
     - Change
     - Result
     - Cause, next step
   * - e1a
     - whole cones copied (196 cells, 353 swept), new cells at the centre
       of their neighbours
     - -41.1 ns at ss after the first route; -3.12 ns after a repair of
       773 buffers and 410 resized cells
     - copied decode at minimum sizes on the read mux's long nets; prove
       nets equal and share them
   * - e1b
     - z3 matching of the present cones, flag inside the read mux
     - -0.29 ns after the repairs
     - 103 gates copied: the flag enters deep in the mux; mask form of
       the RTL
   * - e1c
     - mask form, 58 gates copied
     - +0.066 ns; removal -0.001 ns at ff on both flags
     - flags' reset taken from the synchroniser's own mux output; take
       the nearest of the equal nets
   * - e1d
     - nearest equal nets, setup margin 0.25 ns in both repairs
     - +0.162 ns; 41 taps and diodes moved, 74 cells resized; both flags
       in one chain (1,728 against 1,725)
     - the repair's own legalising moved cells; lock the start cells,
       shortest chains first
   * - e1e
     - start cells locked, the repair's clock-tree steps left out,
       shortest chains first
     - +0.086 ns, 169 added; partial sign-off run so_eco_t2: clocks
       161.1 ps at tt on ``reg_rdata``'s clock pins; frozen names a
       pattern that matches nothing
     - resized flops made their gated clock net routed again; hold flops
       at their sizes; fill cells are not changes
   * - e1f
     - flops held at their sizes
     - +0.009 ns, 187 added
     - copied gates far from their flops; seed each new driver of a
       changed pin at the swept driver's place
   * - e1g
     - seeds
     - +0.083 ns, 157 added; sign-off run so_eco_full: 28 pass,
       electrical 1.519 and 1.502 ns against 1.5 ns on two pins of the
       patch's nets
     - keep 5 % of the slew and load limits in the second repair
   * - e1h
     - 5 % margins; the flags' leaves off the skew schedule's nets (e1g
       had put one flag on a capture group's leaf)
     - +0.109 ns (stage), +0.055 ns (sign-off), 160 added; sign-off run
       so_eco_full2: every check passes but the two size goals
     - released (section 4)

Other settings were tried beside e1f to e1h to cut the repair
buffers: the first repair's setup margin at 0.10 and 0.15 ns instead of
0.25 (final -0.002 and -0.029 ns, 187 and 286 cells added), ten more
centring passes over the new cells (+0.105 ns, 372 cells added), and a
first setup repair restricted to sizing and pin swaps (-0.005 ns, 146
cells added). After the release run two more were tried on e1h: each
copied gate centred on its inputs' drivers and its outputs' loads alone
(+0.059 ns, 384 cells added), and no setup repair before the first route
(-0.229 ns, 182 cells added). None was kept.

4. Result
=========

The release run of ``make signoff`` at commit 246c6bb built r97 again
(SIGNOFF PASS) and layout e1h on it, with the figures of e1h above. The
ECO's sign-off run passes 28 checks; the following lines are from it
(``runs/e1h/signoff_whole.txt``).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  slack        45 of 45 items passed, 127 s
   PASS  clocks       22 of 22 items passed, 356 s
   OPEN  goals        4 of 6 items passed, 0 s
           fail cells_added: 160 (at most 120)
           fail nets_rerouted: 696 (at most 542)
   SIGNOFF OPEN valerian_amc-eco1 (not signed off): 28 passed; open: goals

The following table gives the figures before and after the ECO (sign-off
slack in ns, clock report in ns, hold buffers by the project's script).

=============================== ======================== ========================
Figure                          r97                      e1h
=============================== ======================== ========================
setup, ss: mclk, aclk, dclk     +0.472, +3.490, +3.761   +0.055, +3.490, +3.761
setup, ff: mclk, aclk, dclk     +3.542, +5.841, +7.388   +3.361, +5.840, +7.388
hold, ss: mclk, aclk, dclk      +0.403, +0.499, +0.764   +0.392, +0.501, +0.764
hold, ff: mclk, aclk, dclk      +0.074, +0.082, +0.193   +0.074, +0.083, +0.193
mclk skew, ss and ff            0.581, 0.210             0.582, 0.209
mclk insertion, ss and ff       3.213, 1.134             3.221, 1.135
hold buffers                    0.46 %                   0.46 %
cells added, removed            none                     160, 84
cells resized, moved            none                     0, 0
nets rerouted                   none                     696
=============================== ======================== ========================

Cause of the two missed goals: the copied gates carry synthesis's sizes
(mostly the smallest), and most of them lie on the register port's read
path, where ``reg_addr`` arrives 6.6 ns after the clock and the 16
read-data flops stand beside the schedulers, about 1.5 mm from the
``reg_*`` pins. The released cone had been placed and sized by the
placer and the repairs of the full flow; the copies are placed by rule
and sized by the ECO's repairs, which add 100 buffers. Each buffer's nets
are routed again, and the detailed router reroutes nets beside them.

Checks that the project added with the ECO, each seen to fail:

* the directed run ``counts`` with the synchroniser model fails on the
  released RTL with seeds 1 to 5 (two mixed reads at starts 6 and 14 in
  each, with other mixed values each time, and 12 late reads), and passes
  on the patched RTL (``runs/e1h/meta.txt``);
* the chain list's balance check failed on e1d's list (lengths 1,725,
  1,728, 1,726, 1,726, 1,726);
* ``scripts/gray_spread.tcl`` fails with its bound set to 0.1 ns
  (0.27 ns at ss);
* ``make eco-equiv`` with release 1.1's RTL as the reference ends
  without a proof (exit 2, no relation between the registers found), and
  the target fails.

Not checked: the simulation guard of ``scripts/eco_cones.py`` was never
seen to stop on an unnamed register, since no unnamed register differs;
the equivalence checks are what prove the patch complete. Fault E1-1
(design review document) is not fixed by the ECO.
