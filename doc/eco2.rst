.. ==========================================================================
.. eco2.rst : ECO 2, guarded timing registers, plan and result
.. ==========================================================================

================================================
Valerian-AMC ECO 2: guarded timing registers
================================================

ECO 2 is release 2.2. It changes release 2.1's routed layout r111 by metal
alone, on the spare cells that revision B's layout holds (floorplan
document, section 9.6): every cell keeps its master and its place, fill
included, and the wires and vias of met4 and met5 stay as r111 has them.
``make signoff`` at commit a1b33fd builds release 2.1's layout and its
sign-off, then this ECO on it. This document gives the ECO as made at
that commit: from revision C (release 3.0, block specification, section
16) on, the change is part of ``rtl/`` and ``tb/``, the make file no
longer includes ``tools/eco.mk``, and the ``make eco-*`` targets named
below run at a1b33fd.

1. Change
=========

The block specification (section 15) and the ports and registers document
(sections 6.2, 6.3 and 7) give the change:

* a write to DRAM_T0, DRAM_T1, DRAM_T2 or DFI_T that acts while
  DFI_CTRL.sched_en = 1 is ignored, and sets STATUS.timing_ignored (bit 10)
  until the next write to DFI_CTRL;
* ID reads 0x414D4321 (design revision 2, metal revision 1).

The RTL change is ``eco/guard_rtl.patch`` (the register file alone) and the
bench change ``eco/guard_bench.patch``; ``make eco-src`` applies both to
copies of ``rtl/`` and ``tb/`` under ``build/eco2/src``. The checkout's own
RTL and bench stay revision B's, so that ``make route`` builds r111 and
release 2.1 signs off as before.

2. Patch on the spare cells
===========================

2.1 Cones
---------

The patched RTL is synthesised with the block's own script (``make
eco-synth``). The changed logic is written in the spare cells' kinds in
``eco/guard_map.txt``: each line names a spare gate of a kind, its inputs
as nets of the routed layout (named by a pin on them) or as other gates of
the map, a pin of the layout that moves to a new net, or the spare flop
that holds the new register. ``scripts/eco_spares.py`` reads the map, the
routed netlist and DEF, the new netlist and the cell library, and:

1. gives each gate a free spare of its kind by the rule of section 2.2,
   and each input the copy of its net (through the repair's buffers and
   inverter pairs) nearest that spare, taking a copy with no wire on met4
   or via3 where the net has one;
2. builds the patched netlist and simulates it, the routed netlist and
   the new netlist on the same random words (even words, then sparse and
   dense ones, since an address decode is 1 in one word of 256), every
   register, clock-gate output and macro output a variable named after its
   instance: the patched netlist must equal the new one in every
   register's next state, clear and clock-gate enable and every output;
3. proves with z3, for every register that the patch reaches through logic
   to its data pins or its clock gate's enable, that its enable and its
   next state equal the new netlist's: 92 registers, 184 proofs, each
   equal (the 88 timing-register bits, ``cfg_t_chg``, ``reg_rdata[5]`` and
   ``[10]``, and the flag);
4. writes the layout patch (``build/eco2/patch.tcl``) and its report
   (``build/eco2/patch.txt``).

The map holds three cones. The following table gives each.

=============================== =============================================
Cone                            Gates
=============================== =============================================
timing writes with the          ``nor2`` (write_n, sched_en) and ``inv`` give
scheduler off                   write_n | sched_en on the A pins of the four
                                enable gates of the timing registers' clock
                                gates; ``cfg_t_chg`` follows their outputs
ignored-write flag              ``inv``, two ``nand4`` (the four timing
                                decodes, write, sched_en), two ``nand2``
                                (hold unless DFI_CTRL is written) and the
                                spare ``sdfrtp_1`` holding
                                ``u_regs.timing_ignored``
ID bit 5 and STATUS bit 10      at the file's read multiplexer, ahead of
                                each bit's first repeater: bit 5 is the
                                file's bit OR the ID select (``inv``,
                                ``nand2``, ``buf_4``), bit 10 the file's bit
                                OR (the STATUS select AND the flag)
                                (``nand4``, ``buf_4``, ``inv``, ``o21ai``
                                with A1 and A2 joined)
=============================== =============================================

The read return crosses the die twice in one cycle and is mclk's worst
path (run record 014, section 2), so the two bits are changed where their
new terms are local: at the file's multiplexer, where the ID and STATUS
selects and the flag stand, and not at the port's read-data registers,
where neither select nor flag exists without a new wire across the die.
The STATUS select is the file's own (an and2_4, ``u_regs._0424_``): the
file's other decodes of address 8 are a nor3b_1 that cannot drive one
more load and an and3b_1 on mclk's worst read paths, and every copy of
the address bits in the south band has wire on met4. The select's net
runs 320 um along the file; the nand4 joins it at its east end, beside
the flag, and a ``buf_4`` carries the result 330 um back to bit 10,
which a nand4_1 cannot drive.

2.2 Rule for the spares
-----------------------

Gates are taken in order of the setup slack at ss, on r111, through the
layout pin that their path reaches (``scripts/eco_slack.tcl``), least
first; those that reach only the new flop come after them, and along each
path from its inputs to its end; the flop last. Each gate takes the free
spare of its kind with the least sum of Manhattan distances to the pins it
connects to, counting the layout's placed pins and the spares already
given, and counting its loads twice, so that a small spare stands next to
the gate that it drives. A ``buf_4`` at its driver takes the spare nearest
that driver. The flop joins its unit's clock and a shortest chain (section
3).

The following table gives each gate's spare, from ``build/eco2/patch.txt``:
the depth is the gate's logic depth from the pin it reaches, the slack the
setup slack at ss through that pin on r111, and the distance the rule's sum
for the spare given.

================ ====== ======================== ===== ======== ===========
Gate             Kind   Spare                    Depth Slack    Distance
                                                       (ns)     (um)
================ ====== ======================== ===== ======== ===========
file_bit5_n      inv    spare_south_2_inv0       2     1.435    52.7
bit5_n           nand2  spare_south_2_nand20     1     1.435    113.4
bit5             buf_4  spare_south_2_buf0       0     1.435    432.9
status_flag_n    nand4  spare_south_5_nand40     2     1.578    175.3
status_flag      buf_4  spare_south_5_buf0       1     1.578    656.2
file_bit10_n     inv    spare_south_2_inv1       1     1.578    37.9
bit10            o21ai  spare_south_2_o21ai0     0     1.578    377.5
timing_write     nor2   spare_south_3_nor20      1     4.914    77.4
timing_write_n   inv    spare_south_3_inv0       0     4.914    622.9
timing_t0_n      inv    spare_south_4_inv0       3     none     302.4
timing_any       nand4  spare_south_3_nand40     2     none     811.7
ignored_n        nand4  spare_south_4_nand40     1     none     425.5
flag_held_n      nand2  spare_south_5_nand20     1     none     283.4
flag_next        nand2  spare_south_4_nand20     0     none     306.5
flag             sdfrtp spare_south_5_sdfrtp0    last  none     258.9
================ ====== ======================== ===== ======== ===========

The patch uses 15 of the 700 spare cells, in four clusters of the south
band beside the register file (``spare_south_2`` to ``_5``), and changes
the pins of 35 nets. Left by kind: a21oi 100, a22oi 50, buf_4 48, inv 96,
mux2 50, nand2 47, nand4 47, nor2 49, nor4 50, o21ai 49, sdfrtp 49.

3. Layout
=========

``flow/eco2_guard.tcl`` works on release 2.1's routed database
(``build/pnr/13_eco.odb``, layout r111) with its parasitics and chain list:

1. Each spare leaves its cluster's tie nets (a spare is taken only if
   every input is on them and its output is open), and the map's pins are
   connected; the four enable gates' A pins and the two repeaters' inputs
   move to the new nets.
2. The flop takes its clock from the ungated ``mclk`` leaf nearest it
   among those that clock a register of the register file, off the skew
   schedule's nets (``clknet_leaf_71_mclk``, its driver 39 um away), its
   reset from the reset net of ``cfg_sched_en``, and its place in one of
   the shortest
   ``mclk`` chains, ahead of the chain flop nearest it whose scan output
   and scan-enable nets have no wire on met4 (chain 4, after
   ``u_regs.dcmd_address[11]``; 1,734 to 1,735 flops). The chain list is
   written again.
3. The changed nets are routed in two passes. The incremental global
   route removes the wires of every net whose pins change, so every net
   with wire on met4 or via3 is held (dont_touch, wires fixed) and the
   detailed router's top layer is met3: the changed nets are routed on
   met1 to met3, and nets on met1 to met3 alone may be moved to make way
   for them. The one changed net with wire on met4, the STATUS select,
   gains its pin only after that pass, so that the global route keeps its
   wires, and a second pass routes its branch with every other net held
   and met4 in the router's range. Its met4 wire stays, and its branch
   lies on met1 to met3 (the [frozen] check holds met4 and its vias).
4. The stage checks that no cell was added, removed, resized or moved and
   that every used spare has left its tie, then writes the database, DEF,
   netlist, GDS and each corner's parasitics.

The detailed router's antenna cure is turned off, since it adds cells; the
antenna check after the route and sign-off's ``antenna`` check judge the
new wires.

4. Verification
===============

The following table gives the checks of the ECO.

================================ ==========================================
Check                            What it shows
================================ ==========================================
directed run ``guard``           fails on revision B's RTL and passes on
(``make eco-guard``)             the patched RTL; then every run of the
                                 ECO's list passes with the synchroniser
                                 model
sign-off, ECO configuration      function (bench, gate simulation of the
                                 patched synthesis and of the ECO netlist,
                                 coverage, mutants), equivalence with the
                                 patched RTL's synthesis and with the RTL,
                                 timing, layout, decks, frozen and goals
equivalence (``make eco-equiv``) the ECO netlist, with scan, against the
                                 patched RTL
clock report, hold buffers, idle the project's own measures on the ECO
power, chain flush, four-state   layout; the floorplan check reads release
reset, count-bus spread,         2.1's placement, which the ECO keeps
floorplan                        ([frozen] base_layers)
hand-off views                   written and checked from the ECO layout
================================ ==========================================

5. Sign-off configuration and targets
=====================================

``signoff/valerian_amc_eco2.toml`` includes the block's locked limits and
its common settings, names the patched RTL and bench (``eco/design.json``,
whose twelve runs carry ``registers,guard`` in place of ``registers``),
the ECO's netlist, DEF and GDS, and a [frozen] table against release
2.1's routed DEF.

The following table gives what [frozen] keeps and the exception.

============ ==============================================================
Kept         Exceptions and reason
============ ==============================================================
base_layers  none: every cell, its master and place, fill included
clock_tree   the used spare flop, a new sink on an existing ``mclk`` leaf
ports        none
pins         none
pin_order    none
outline      none
layers       met4, via3, via4 and met5: no wire or via changes
============ ==============================================================

The ECO's goals were set from the patch of the final map
(``build/eco2/patch.txt``) before the sign-off of its layout, and are not
moved afterwards. The following table gives each and its derivation.

============== ====== =====================================================
Figure         Bound  Derivation
============== ====== =====================================================
nets_rerouted  105    the patch changes the pins of 35 nets; the router
                      may move at most two neighbours of each on met1 to
                      met3 to make way: 3 x 35
setup_slack_ns +0.30  revision B's aim for setup slack at ss (clocking
                      document, section 5)
============== ====== =====================================================

Hold at or above 0 at both corners is the limits' own.

6. Result
=========

The release run of ``make signoff`` at commit a1b33fd (run r113, run
record 014) built release 2.1's layout r111 again byte for byte and
signed it off (SIGNOFF PASS, 28 checks), then built ECO 2's layout e2q
on it and gave SIGNOFF PASS for ``valerian_amc-eco2``: 29 checks, recorded
with ``--record`` in ``runs/signoff.csv``, [frozen] among them (no cell
added, removed, resized or moved; met4, via3, via4 and met5 unchanged;
the clock tree r111's but for the flag's flop). Every own measure passed
on the ECO layout and its hand-off views passed their checks.

The following table gives the ECO's figures against r111, both from the
release run (sign-off's slacks, worst path per clock; the clock report;
the project's measures).

=============================== ======================== ========================
Figure                          r111 (release 2.1)       e2q (ECO 2)
=============================== ======================== ========================
setup, ss: mclk, aclk, dclk     +0.453, +4.196, +4.609   +0.430, +4.197, +4.609
setup, ff: mclk, aclk, dclk     +3.587, +5.853, +7.302   +3.586, +5.854, +7.302
hold, ss: mclk, aclk, dclk      +0.382, +0.472, +0.729   +0.397, +0.472, +0.729
hold, ff: mclk, aclk, dclk      +0.051, +0.068, +0.199   +0.055, +0.068, +0.199
mclk skew, ss and ff            0.543, 0.226             0.542, 0.226
mclk insertion, ss and ff       3.371, 1.230             3.371, 1.230
hold buffers                    0.31 % (399 cells)       0.31 % (399 cells)
idle power                      11.9 %                   11.9 %
wire on met1, met2, met3 (um)   1,004,157; 1,083,315;    1,004,496; 1,084,078;
                                872,818                  873,592
wire on met4 (um)               603,558                  603,558
nets rerouted                   -                        61 (goal at most 105)
spares used / left              0 / 700                  15 / 685
=============================== ======================== ========================

Slacks are in ns. mclk's worst setup path is the same in both, the
register port's read return from ``port_addr[5]`` to ``reg_rdata[4]``,
which no gate of the patch lies on; it loses 0.023 ns on e2q, where the
patch adds loads on the file's decode and select nets (``u_regs._0162_``,
``u_regs._0170_``) and moves neighbours' wires on met1 to met3; not traced
further. The goals are met: 61 nets rerouted against at most 105, and
setup at ss +0.430 ns against at least +0.30 ns.

7. Open
=======

* A timing write taken right after ``sched_en`` falls acts on a run still
  in flight, as in revision B (design review, E2-2); software lets the
  scheduler drain.
* A DCMD write after ``sched_en`` falls waits for runs in flight but not
  for a refresh (design review, E2-5); not checked against the RTL, and not
  changed by this ECO.
