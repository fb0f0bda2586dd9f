.. ==========================================================================
.. eco1.rst : ECO 1, count clears, plan and result
.. ==========================================================================

=================================
Valerian-AMC ECO 1: count clears
=================================

ECO 1 is release 1.2. Its patches, its layout stage and its sign-off
configuration stand at the release commit, 246c6bb, where ``make
signoff`` builds release 1.1's layout and then the ECO; the files named
below are those of that commit. Revision B (releases 2.0 and 2.1) has
the change in its RTL (block specification, section 14); the patch script
(``scripts/eco_cones.py``) and the reusable procedures of the layout
stage (``flow/eco_lib.tcl``) stay for the next ECO.

1. Change
=========

DROPS and REFUSED count in the ``aclk`` domain and reach the register block
as 16-bit Gray codes through two-stage synchronisers. In release 1.1 the
ingress clears each count in one ``aclk`` step when a record starts, so the
Gray code can change in many bits at once. A synchroniser can then capture
some bits old and some new, and a read can return a count that never
existed. ECO 1 gives the read the contract of the ports and registers
document, section 6.2: a read returns a value that the count held, and
from the edge at which STATUS.stopped falls for a record start, the new
record's count.

The change is made on the ``mclk`` side, where the read is formed:

* the record manager's one-cycle ``rec_start`` register becomes an output
  of the record manager and an input of the register block;
* two flags are added, ``drops_clearing`` and ``refused_clearing``. Each
  is set by ``rec_start`` and cleared in a later cycle in which its
  synchronised Gray code is 0;
* a read of DROPS (0x1C) while ``drops_clearing`` = 1, or of REFUSED (0x20)
  while ``refused_clearing`` = 1, loads ``reg_rdata`` with 0.

The ingress is unchanged. The clear changes every set bit of the code to 0,
so the synchronised code reads 0 only once every bit of the clear has
crossed; a mix of the old and new codes is never 0 unless the old count
was 0 already. ``rec_start`` and ``acq_run`` rise at the same ``mclk``
edge, so the flag is set one cycle later (12 ns), while the ingress
clears its counts at the earliest two synchroniser stages and one gated
``aclk`` edge later (about 64 ns), so the flag is set before the code
starts to change.

After the clear, a count rises by one step a cycle at most, so its code
changes one bit at a time and the synchronised value is always a count
that existed. The flag clears only if the synchroniser captures the code
at 0 cleanly at least once. A count stays at 0 for at least one ``aclk``
period (16 ns) after the clear, so that capture is sure while the spread
of the 16 bits' arrivals at the first stage, plus the capture aperture,
stays under 4 ns (16 ns less one ``mclk`` period). On the ECO layout the
spread is 0.27 ns at ss and 0.09 ns at ff for DROPS, 0.27 and 0.09 ns for
REFUSED (``scripts/gray_spread.tcl``, which fails above 2.5 ns).

Normally the flag clears long before the first count, since drops need a
full write FIFO (512 words) and refusals a full event FIFO or a held
segment. One case is faster. The write FIFO's read-pointer synchroniser and
the event FIFO's release synchroniser run on the gated ``aclk``, so a
record that stopped with the FIFO full in the ``aclk`` view leaves ``full``
set until the next record's first gated edges. Up to three words of the
new record are then dropped and counted one ``aclk`` edge after the clear.
The flag still clears, for the reason above, but the words are lost. That
fault lies in the ingress of release 1.1 and is not changed by this ECO
(design review document, E1-1).

The RTL change is ``eco/counts_rtl.patch`` and the bench change
``eco/counts_bench.patch``; ``make eco-src`` applies both to a copy of
``rtl/`` and ``tb/`` under ``build/eco1/src``. The checkout's own RTL and
bench stay those of release 1.1, so that ``make route`` builds release
1.1's layout as before.

2. Layout patch
===============

The patch is made on release 1.1's routed, trimmed and repaired database
(``build/pnr/13_eco.odb``, layout r97), by the stage
``flow/eco1_counts.tcl``:

1. The patched RTL is synthesised with the block's own synthesis script
   (``make eco-synth``).
2. ``scripts/eco_cones.py`` compares that netlist with the routed one. The
   changed registers are named (``reg_rdata[15:0]``); the two flags are the
   registers that the routed netlist lacks. Each of their data cones is
   copied gate by gate from the register back, and the copy stops at any
   net of the routed netlist's present cones that z3 proves to have the
   same function, or the complement (then with an inverter). Registers,
   ports and macro outputs are shared by name. Among equal nets the one
   whose driver lies nearest the changed registers serves. The gates that
   the changed registers no longer use are swept. As a guard, both
   netlists are simulated on the same random words, and a register that
   is not named but whose next state differs stops the script. The guard
   sees only differences that random words reach: it saw none of the
   sixteen named registers differ, whose change needs the DROPS or
   REFUSED address and a read (about 1 in 4,096 words). The equivalence
   checks that follow the ECO prove the patch complete.
3. The stage creates the copied gates and the flags, reconnects the
   sixteen ``D`` pins and removes the swept cells, after checking that each
   has lost its last load.
4. A new cell that drives a changed register's pin takes the place of the
   swept cell that drove it, which the placer had put on the path. Each
   other new cell is placed at the centre of the placed cells that share
   its nets (nets of more than 24 pins are passed over). They are then
   legalised with every other cell locked.
5. Each flag is a scan flop (``sdfrtp_1``). Its clock comes from an
   ungated ``mclk`` leaf net within 150 um (300 or 600 um if none), off the
   skew schedule's nets, chosen as the leaf whose flops' mean arrival at ss
   lies nearest the domain's mean, so that skew and insertion delay stay
   as the clock report measured them. It joins one of the shortest
   ``mclk`` chains at its nearest chain flop, ahead of that flop's
   successor, and takes that flop's scan-enable net.
6. Slew, load and setup are repaired on the patch's paths with the port
   buffers held, every cell of the start database locked in place and
   every flop held at its size. Every endpoint outside the patch meets
   setup at ss with more than the repair's 0.25 ns margin, so only the
   patch's paths are touched. The repair's last steps, which may change
   the clock tree, are left out. Hold is repaired only where it fails.
   The changed nets are routed again and extracted; a second repair keeps
   5 % of the slew and load limits in hand and 0.10 ns of setup; the
   changed nets are routed, filled and written out with the final views.

``build/eco1/pnr/eco1.cells.txt`` lists every cell added, removed, resized
or moved against the start database.

3. Sign-off configuration
=========================

``signoff/valerian_amc_eco1.toml`` includes the block's locked limits and
its common settings, names the patched RTL and bench
(``eco/design.json``), the ECO's netlist, DEF and GDS, and a [frozen]
table against release 1.1's routed DEF.

The following table gives what [frozen] keeps and the exceptions.

============ ==============================================================
Kept         Exceptions and reason
============ ==============================================================
ports        none
pins         none
pin_order    none
outline      none
placement    the 84 swept cells (removed); fill cells are not counted as
             changes
clock_tree   the two flags, new sinks on existing leaf nets
============ ==============================================================

The ECO's goals were set from the patch (``build/eco1/patch.txt``) by the
rule below, after development runs of the layout stage and before its
first sign-off run; no figure of a layout went into them. The patch
copies 58 gates and adds 2 flops, sweeps 84 cells and touches the pins of
271 nets.

The following table gives each goal and its derivation.

============== ===== ======================================================
Figure         Max   Derivation
============== ===== ======================================================
cells_added    120   the patch's 60 cells, as many again for the repairs
cells_removed  324   the 84 swept cells and two fill cells for each added cell
nets_rerouted  542   the patch's 271 nets, as many again for the repairs
============== ===== ======================================================

4. Verification
===============

The following table gives the checks of the ECO.

================================ ==========================================
Check                            What it shows
================================ ==========================================
directed run ``counts``          with the synchroniser model, fails on the
(``make eco-meta``)              released RTL and passes on the patched one
bench with the model             every run passes on the patched RTL with a
                                 capture aperture on every synchroniser
sign-off, ECO configuration      function, equivalence with the patched
                                 RTL's synthesis and with the RTL, timing,
                                 layout, decks, frozen and goals
clock report, hold buffers, idle the project's own measures on the ECO
power, floorplan, chain flush,   layout
four-state reset
hand-off views                   written and checked from the ECO layout
================================ ==========================================

The synchroniser model (``tests/meta/amc_sync_meta.sv``) replaces
``amc_sync`` in a bench build of its own. Each bit of the input that
changed within 10 % of the capturing clock's period before the capturing
edge is taken old or new at random.

5. Result
=========

The release run of ``make signoff`` at commit 246c6bb built release 1.1's
layout r97 again (SIGNOFF PASS) and ECO 1's layout e1h on it. The
following table gives the ECO's figures against r97, from that run's
sign-off of each layout and the project's own measures.

=============================== ======================== ========================
Figure                          r97 (release 1.1)        e1h (ECO 1)
=============================== ======================== ========================
setup, ss: mclk, aclk, dclk     +0.472, +3.490, +3.761   +0.055, +3.490, +3.761
setup, ff: mclk, aclk, dclk     +3.542, +5.841, +7.388   +3.361, +5.840, +7.388
hold, ss: mclk, aclk, dclk      +0.403, +0.499, +0.764   +0.392, +0.501, +0.764
hold, ff: mclk, aclk, dclk      +0.074, +0.082, +0.193   +0.074, +0.083, +0.193
mclk skew, ss and ff            0.581, 0.210             0.582, 0.209
mclk insertion, ss and ff       3.213, 1.134             3.221, 1.135
hold buffers                    0.46 % (558 cells)       0.46 % (558 cells)
idle power                      12.4 %                   12.4 %
cell area (um2)                 533,118                  533,791
=============================== ======================== ========================

Slacks are in ns from the sign-off runs' worst path per clock; skew and
insertion delay in ns from the clock report. Every scheduled group
stays within its window at both corners, and aclk and dclk keep their
figures to 1 ps.

The mclk setup slack at ss falls from +0.472 to +0.055 ns: its worst path
is now the register port's read path, ``reg_addr[1]`` to
``reg_rdata[4]``, whose input budget leaves 4.2 ns of the period and
which runs through the copied gates.

The patch adds 60 cells and sweeps 84; the repairs add 100 buffers (18
for slew and load before the first route, 76 for setup, 6 for the slew
and load margin after it) and resize no cell of the start database. No
hold cell was needed. The following table gives the ECO's goals against
the run.

============== ===== ======== =======
Figure         Max   Measured State
============== ===== ======== =======
cells_added    120   160      missed
cells_removed  324   84       met
nets_rerouted  542   696      missed
============== ===== ======== =======

The two misses stand in ``signoff/pending``, so the ECO's verdict is
SIGNOFF OPEN and release 1.2 is not signed off. Three placements of the
copied gates were tried (run record 011). Every other check of the
ECO's sign-off run passes, [frozen] among them: ports, pins, pin order,
outline, placement and clock tree are those of r97, but for the 84
swept cells and the two flags.
