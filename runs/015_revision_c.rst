.. ==========================================================================
.. 015_revision_c.rst : revision C, release 3.0
.. ==========================================================================

==========================
Revision C (release 3.0)
==========================

1. Starting point
=================

Release 2.2 (ECO 2 on r111, commit a1b33fd) has four faults found by
directed tests at the ports (design review document, C-1 to C-4): a
granted readback that can wait until a reset, a direct command issued
inside tRFC of a refresh and before a write run's data, write recovery
and auto-precharge, STATUS.stopped at 1 in the cycle of a read run's
last RD, and a stop acknowledgement that a write pointer more than about
4 ns slower than the stop's crossing can overtake. Revision C (RTL at
commit efa2082; d0a021e changed one comment of ``amc_wfifo``) takes ECO
2's change into ``rtl/`` and ``tb/`` and mends the four faults (block
specification, section 16). Because every change to RTL is laid out
once, revision C is a new layout (r114) on release 2.1's outline, pins
and flow; no flow setting changed. This record covers r114 and the
release run r115. Figures are the flow's own unless a sign-off run is
named.

2. Tests against release 2.2
============================

Each mend has a test that fails on release 2.2's RTL (revision B's at
a1b33fd with ``eco/guard_rtl.patch``). ``make bench-meta`` builds that
RTL, runs the four tests with the synchroniser model and requires each
to fail on its own check; every run there also fails on the ID
(0x414D4321), which the greps do not count. The following lines are
failed checks of each run; ``runs/r115/bench_meta.txt`` gives the first
of each kind that the make file requires:

.. code-block:: text

   readback_end d 18: segment 122 asked for at LAST_SEG 00000168, hold granted:
       STATUS 0000019a after 20016 ns, 0 and 0 of 3 reads
   dcmd: clock 2672 (slot 668 phase 0): tRFC: direct MRS 30 tCK after REF,
       only NOP or deselect until tRFC 300
   dcmd: direct MRS with the write data of a WR still to leave the DFI
   dcmd: MRS N tCK before the auto-precharge of bank N begins
   stopped_reads: STATUS.stopped read as 1 with a DFI transfer of channel 0
       in flight 0.0 ns before
   lastword: STATUS.stopped read as 1 with 24 and 24 of 25 words in DRAM,
       the last taken still to be written

lastword first stopped its four records at whatever mclk edge came
eight edges after the writes had drained, so its lone words fell at
three of the four phases of ``aclk`` against ``mclk`` (2.4, 2.4, 6.4 and
14.4 ns after the mclk edge at the bench's phases), and its count of
words taken allowed no late resolution of the run level's synchroniser:
with ``aclk`` moved 2 ns, where a lone word falls 0.4 ns after the mclk
edge, the model resolved late and the run failed on a 26th word, which
block specification 5.7 allows, on revision C and release 2.2 alike.
Commit 515fad5 chooses each record's stop edge so that the four lone
words take the four phases, and with the synchroniser model allows one
more word where the lone word's edge falls within the aperture. On
release 2.2's RTL the run then fails with the pointer 6 ns late at the
bench's phases (not at 4 or 5 ns) and 10 ns late with ``aclk`` moved
1 ns (not at 5, 6 or 8 ns); on revision C it passes with the pointer 5,
6, 10 and 12 ns late at both sets of phases and 12 ns with ``aclk``
moved 2 ns. ``make bench-meta`` requires the two failures and the
passes at 6, 10 and 12 ns.

The register unit bench and the scheduler unit bench follow revision C:
the first expects the ID 0x414D4330, STATUS bit 10 and ignored timing
writes with ``sched_en`` = 1, and fails (1,318 errors) on a copy of the
RTL without the guard; the second models the data path's busy and holds
every direct command to tRFC, write recovery and tRP.

3. Layout r114
==============

r114 ran ``make route`` on revision C with release 2.1's flow. Synthesis
gave 30,206 cells (sign-off ``size``; revision B 30,428). Placement kept
mclk at +0.625 ns at ss, and the register port's four sets at +3.527, +3.289, +5.195 and +2.387 ns (pins to port,
port to pins, port to file, read return). The gated mclk trunk took 45
taps and two driver levels (13/4); r111's took three (17/6/2). Detailed
routing ended with 0 violations. The trim needed two passes. The first
resized 15 clock drivers and copied 3, delayed subtrees six times in two
balance rounds, took 34 steps of the schedule in four rounds (23, 7, 3
and 1) and routed 123 nets again; on the new extraction one clock driver
stood over the clock-pin slew bound, so a second pass copied it and
routed 5 nets again, and stepped no group.

The following table gives r114 against the aims of the clocking
document (section 5.2) and against r111 (release 2.1). Slack figures
are sign-off's, skew and insertion the clock report's.

====================== ======== ======== ================== ==================
Figure                 Limit    Aim      r111 (release 2.1) r114 (release 3.0)
====================== ======== ======== ================== ==================
mclk skew at ss        0.60 ns  0.45 ns  0.543 ns           0.387 ns
mclk insertion at ss   3.50 ns  3.35 ns  3.371 ns           3.271 ns
mclk skew at ff        0.60 ns  0.45 ns  0.226 ns           0.147 ns
mclk insertion at ff   3.50 ns  3.35 ns  1.230 ns           1.172 ns
Setup at ss, sign-off  0 ns     +0.30 ns +0.453 ns          +0.448 ns
Hold at ff, sign-off   0 ns     0 ns     +0.051 ns          +0.072 ns
Hold buffers           8 %      -        0.31 % (399)       0.37 % (438)
====================== ======== ======== ================== ==================

Both clock aims that r111 missed are met on r114. The unscheduled mclk
flops spread from 2.699 to 3.233 ns before the trim (0.534 ns), against
2.683 to 3.463 ns (0.780 ns) on r111, and the trim's balance ended at
2.883 to 3.270 ns (0.386 ns). No flow setting was changed for it; the trunk's levels follow
the placement of the gated mclk sinks, which revision C's logic moved.

4. Sign-off's worst paths
=========================

Setup at ss is worst in the asynchronous group: the recovery check of
the readback's words-left count against the ``mclk`` domain's reset, at
+0.448 ns. The reset leaves ``u_rst_sync_m`` at 3.95 ns and crosses the
die through 29 repeaters to the readback's east strip, arriving at 14.21
ns:

.. code-block:: text

   Startpoint: u_rst_sync_m.rst_out_n$_DFF_PN0_
   Endpoint: u_rb.words_left[5]$_DFFE_PN0P_ (recovery check against mclk)
      3.2602 ^ u_rst_sync_m.rst_out_n$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
      3.9473 ^ u_rst_sync_m.rst_out_n$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
      4.2558 ^ u_rst_sync_m._02_/X (sky130_fd_sc_hd__mux2_1)
     13.3784 ^ rebuffer5786/X (sky130_fd_sc_hd__clkbuf_4)
     14.2095 ^ rebuffer5742/X (sky130_fd_sc_hd__buf_2)
     14.2142 ^ u_rb.words_left[5]$_DFFE_PN0P_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
     14.7772 ^ u_rb.words_left[5]$_DFFE_PN0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
      0.4481   slack (MET)

The ``mclk`` group's worst is +1.085 ns (a scan input to a readback slot
register); the register port's read return, mclk's worst on r111 at
+0.453 ns, is no longer the worst. Hold at ff is worst at +0.072 ns,
from the register file's REC_GEOM copy to the record manager's.
``runs/r115/worst_paths.txt`` gives each group.

5. Release run
==============

The release run (r115) is ``make signoff`` from a clean clone at commit
95da89b. It built the layout again and gave SIGNOFF PASS: 28 checks,
recorded in ``runs/signoff.csv``; its figures (setup +0.448 ns, hold
+0.0724 ns, wire 3.5196e6 um, power 175.31 mW, 30,206 cells) and its
clock report equal those of r114's sign-off trial and clock report in
the main checkout. Its lock check is not applicable in a clone outside
the work folder. The own measures passed but one: clock report, hold
buffers (0.37 %), idle power (11.0 %: 6.39 of 57.83 mW), floorplan
check (placed utilisation 59.6 % against its bound of 60 %), chain
flush, four-state reset and count-bus spread. The bench with the
synchroniser model failed: at that commit it required release 2.2's
RTL to fail lastword with the pointer 5 ns late and ``aclk`` moved
1 ns, which it passed. ``make handoff`` wrote the views and passed every
check. The whole run took 82 min (the bench with the synchroniser model
36 min of it). The register port's path sets, run by hand on the same
layout, keep +2.538, +2.622, +2.795 and +1.474 ns at ss.

After the run, the bench's lastword changed (section 2, commit 515fad5)
and with it the bench-meta step. At commit 515fad5 the step passes
(``runs/r115/bench_meta.txt``) and sign-off's function checks (lock,
design, bench, coverage and mutants, ``signoff run --only``) pass on the
changed bench: lock, design, bench (twelve runs), coverage (99.853 % of
lines and 98.321 % of branches, as at 95da89b) and mutants (29 of 30 and
19 of 20) pass (``runs/r115/signoff_function_515fad5.txt``). Sign-off's
``gatesim``, which runs the bench on the netlists, ran only with the
bench of 95da89b. No file that the layout or the other sign-off
checks read changed, so the release layout stands as r115 built it.

The second release run (r116) is ``make signoff`` from a clean clone at
commit 25d5699. It built the layout byte for byte as r115 did (the last
stage's database, the routed DEF and netlist, both extractions and the
chain list, compared with cmp) and gave SIGNOFF PASS, 28 checks, with
the same figures (``runs/signoff.csv`` came out unchanged), ``gatesim``
included on the changed bench. Every own measure passed, the bench with
the synchroniser model included (30 of 30 runs after the required
failures), and ``make handoff`` passed every check. It took 89 min.
Excerpts are in ``runs/r116/``.

6. Not run or not judged
========================

* The first release run's bench with the synchroniser model ran the
  delays of commit 95da89b and failed (section 5); the release run r116
  gives the record.
* The reset's recovery path to the readback (section 4) was not given a
  tree of its own; its margin at ss is the block's smallest.
* No layout other than r114 was made for revision C.
