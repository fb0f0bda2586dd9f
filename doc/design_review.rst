.. ==========================================================================
.. design_review.rst : review findings against the plan and their answers
.. ==========================================================================

=====================================
Valerian-AMC design review findings
=====================================

1. Scope
========

Two reviews read the requirements and the plan, the first before any RTL existed. Each
finding below has a failing case, a severity, the fix now in the plan (or the
reason for none) and the test or run that answers it. The first review's
findings carry the identifiers DR-01 to DR-15; the second review's cases are
R2-1 to R2-6. A third review read the requirements, the clocking document
and the floorplan document once the clock plan changed (own trunk, new
targets, trim on the routed layout); its findings are R3-1 to R3-8. A
fourth review read the requirements and the plan of outline 1.1
(floorplan document, section 9) before its first run was judged; its
findings are R4-1 to R4-4. A fifth review read the requirements, the
changed register contract (ports and registers document, section 6.2) and
the plan of ECO 1 (ECO 1 document) before the ECO's sign-off; its
findings are E1-1 to E1-4. A sixth review read the requirements, the
changed sections of revision B (block specification, sections 2.2, 8,
10, 11 and 14; ports and registers document, sections 2, 3 and 6.2) and
the floorplan document's derivation of the register port (section 10)
before the layout of revision B was judged; its findings are B-1 to
B-5. It found no failing case in a start with the acquisition gate
shut, a remembered start, a reset of one domain alone in a record's
first words, scan shift on the moved synchronisers' clocks, register
accesses at a record start at the new latency, or in the table of
synchronisers (specification, section 8). A seventh review read the
requirements, the specification of ECO 2 (block specification, section
15; ports and registers document, sections 3, 6 and 7), the spare cells
(floorplan document, sections 9.6 and 10) and the patch's cones in the
spare kinds with a trial assignment of spares, before the ECO's layout was
judged; its findings are E2-1 to E2-6. It found no failing case in a
timing write with the scheduler on or off, the write in the access after
sched_en rises or falls at the port's fastest rate, the flag's set and
clear in consecutive accesses in either order, a STATUS read right after
an ignored write, a reset of the ``mclk`` domain alone with the flag set
and an access in the first cycle after it, the ID value of each release,
the timer reload, reads of the timing registers after an ignored write,
or a DCMD write. Four faults of release 2.2, found with directed tests at
the ports against the ports and registers document, the block
specification and JEDEC DDR3, carry C-1 to C-4; revision C mends them.
Findings that the project raised itself carry P- numbers.

Severity: high (data loss, wrong data or a hang), medium (a missed target),
low (a margin).

2. Findings
===========

The following table gives each finding, its fix and its answer.

.. list-table::
   :header-rows: 1
   :widths: 8 34 6 30 22

   * - ID
     - Failing case
     - Sev.
     - Fix
     - Answered by
   * - DR-01
     - One activation per burst puts 28 ACTs in a 32-slot frame; five ACTs
       one slot apart span 16 tCK against tFAW = 17 tCK, so writes fall
       behind and the write FIFO overflows.
     - high
     - Bank = address bits [4:2]; a bank run is ACT, WR, WR, WR, WRA. The
       decision still checks tRRD and a four-activate window (spec 7.1, 7.3).
     - bench ``workload`` (DDR3 checker, FIGURE ingress_drops)
   * - DR-02
     - A read group that starts on a bank written a few slots earlier waits
       tWR + tRP and delays the next write by tRAS.
     - medium
     - A group starts only when its first bank can take an ACT in time;
       otherwise another write run goes first (spec 7.2).
     - bench ``workload`` (FIGURE readback_mclk_per_word)
   * - DR-03
     - Data and event pointers cross through separate synchronisers; a
       channel sees word N+1 before the event that ends the segment at N.
     - high
     - Event pointer published one aclk before the data pointer; a run is
       claimed only with all its words and their events visible (spec 5.4).
     - bench ``model`` runs, DRAM scoreboard; Murphi model amc_events
   * - DR-04
     - A segment written from its base restarts the bank rotation and stalls
       writes at each boundary.
     - medium
     - The low five address bits follow the record's position; a new segment
       starts at the next bank with bits [1:0] = 0 (spec 5.2).
     - bench ``triggers`` (short segments at full rate), model tests
   * - DR-05
     - Acquisition laps the segment under readback, which is six times
       slower.
     - high
     - The segment under readback is held; a trigger whose segment end would
       enter it is refused (spec 6.3).
     - bench ``hold``
   * - DR-06
     - Gray pointers over 5 to 7 words change several bits at the wrap.
     - high
     - 4-bit Gray counters modulo 16 cross; each side indexes the store modulo
       G (spec 8).
     - bench ``backpressure`` at G = 7; unit test of the readback
   * - DR-07
     - The aclk reset synchroniser behind u_cg_acq never releases, because the
       gate's enable needs the released logic.
     - high
     - Reset, run and handshake logic on free aclk ahead of the gate
       (spec 2.2, 2.3).
     - bench ``reset``, ``dclk_stop``
   * - DR-08
     - Clearing run closes u_cg_mdp while write data and FIFO words are
       still owed.
     - high
     - The gate enable includes every FIFO, event and transfer in flight;
       'stopped' only after all clear (spec 2.2, 5.7).
     - bench ``restart``
   * - DR-09
     - With pre = 0 and post = 1 the event FIFO overflows behind a refresh.
     - medium
     - Triggers are refused and counted while the event FIFO lacks room;
       pre + post of 7 or more is served without refusals (spec 5.4).
     - bench ``triggers`` (REFUSED count)
   * - DR-10
     - The readback rate depends on the display's ready.
     - low
     - The workload holds rb_ready high and measures the rate; random-ready
       runs judge order and content.
     - bench ``workload``, ``backpressure``
   * - DR-11
     - The first floorplan's bands are too thin for the logic at 46%.
     - medium
     - Band depths from each unit's synthesised area; core estimate
       2,460 x 1,640 um.
     - floorplan check script (layout r46: bands at 46 %, 44.2 % in all
       with the north band and the strips; placed 57.8 %)
   * - DR-12
     - A skew offset of -1.0 ns at ss is -0.5 ns at ff, a 500 ps miss.
     - medium
     - Targets within the two-corner bound (clocking document, section
       2.1): -0.15, +0.10 and 0.00 ns, each aimed at ss at the middle of
       its range; the trim stage sets them on the routed parasitics.
     - own clock report on release layout r76: all five groups within
       150 ps of their targets at ss and ff (closed; on r46 four missed
       at ss)
   * - DR-13
     - A one-register loop gains nothing from skew.
     - medium
     - Ready flags, refresh due and the activate window are registered one
       cycle ahead; the decision is select, priority and reload only
       (spec 7.2).
     - sign-off slack, run whole4 (mclk setup met at both corners)
   * - DR-14
     - Macros flush with the east edge leave no room for their pins.
     - medium
     - 30 to 40 um of margin on every pin face; channel tracks counted per
       bus. The row channels are 73 um so that a buffer strip keeps 30 um
       to either face.
     - floorplan check script (macro margins, halo keep-out)
   * - DR-15
     - At G = 4 a doubled refresh rate leaves no slack.
     - medium
     - The frame table gives the spare slots per RB_DEPTH at both refresh
       rates (spec 7.4).
     - bench ``overflow`` (refresh-heavy setting)
   * - R2-1
     - One address stream serves two channels that drain at different
       times; a lagging channel writes its half into the next segment.
     - high
     - Each channel has its own address state and event read position; an
       event is released only when both have passed it (spec 5.4).
     - rec unit bench (channels up to 510 words apart); Murphi model amc_events
   * - R2-2
     - A segment boundary inside a four-word run needs a second row in the
       same bank.
     - high
     - A segment starts at bits [1:0] = 0 of the next bank; the partial run
       closes with WRA; a run is claimed only when its segment is known
       (spec 5.2, 7.1).
     - bench ``triggers`` (segment ends at every phase of a run)
   * - R2-3
     - A trigger accepted before the hold request still moves writing into
       the held segment.
     - high
     - The aclk side refuses the hold when the segment is being written, or
       is next after an accepted trigger (spec 6.3).
     - bench ``hold``
   * - R2-4
     - A stop in the last aclk cycle before the gate closes strands an event;
       'stopped' never comes.
     - high
     - The ingress acknowledges the stop on free aclk after its last write
       and event; the gate closes only then (spec 5.7).
     - bench ``restart``; Murphi model amc_events
   * - R2-5
     - The last rotated output word needs bytes of word T + post, which went
       to the next segment.
     - high
     - The segment stores T + post as well; readback returns exactly
       pre + post words (spec 5.3, 6.2).
     - model tests; bench ``model`` (offset 31)
   * - R2-6
     - Segment valid bits in the SRAM survive a new record and power-up.
     - high
     - A 256-cycle clear sweep after reset and before each record (spec 5.6).
     - bench ``restart`` (readback of an old segment refused)
   * - R3-1
     - The insertion limit and the capture windows: at r46's mean mclk
       arrival at ss (3.71 ns), a capture flop at the top of a +0.15 ns
       target's window (+0.30 ns) arrives at 4.01 ns; both hold only for a
       mean at ss of at most 3.20 ns.
     - medium
     - Capture target +0.10 ns (window top +0.25 ns); the trunk, the gate
       copies and the graft bring the mean at ss to about 3.1 ns
       (clocking document, sections 1 and 2.2).
     - own clock report on release layout r76: mclk mean 2.951 ns at
       ss, insertion 3.196 ns with the latest capture flop at +0.219 ns
   * - R3-2
     - Group spread against the window: at -0.20 ns the two-corner range
       is 0.215 ns, and r46's groups spread 0.25 to 0.47 ns; a trim that
       shifts whole groups cannot bring them in, and a trim with sizes
       alone cannot reach the 0.37 to 0.69 ns that segtab_clock needed.
     - medium
     - Targets -0.15 ns (range 0.30 ns); each SRAM pin and each capture
       leaf group has a buffer of its own, timed and stepped one by one on
       the routed parasitics, with the clock delay cells in the ladder and
       a capture group's move to the net above (clocking document, 2.3 and
       2.4).
     - trim stage report and own clock report on release layout r76:
       every group within its window at ss and ff
   * - R3-3
     - The clocking document mixed r46's targets (-0.30 ns), its
       placement-estimate trim and its eight-level tree with the new plan,
       and its introduction gave gates that synthesis no longer infers.
     - low
     - Sections 3 and 4 rewritten from the release layout; the
       introduction refers to the specification.
     - this document and the clocking document
   * - R3-4
     - The SRAM clock pins stand 770 to 1,520 um from the band or the west
       strip, not 300 to 700 um; by 0.6 ps a micron that is 0.46 to
       0.91 ns of wire.
     - low
     - Text corrected; the branch buffer (clkbuf_16) drives the field wire
       and moves with its net; the trim works on the routed wires.
     - trim stage report on release layout r76
   * - R3-5
     - clkbuf_1 or clkbuf_2 driving a 0.40 pF field wire would give 1.7 to
       5 ns of slew at ss (estimate), and the trim steps sizes down.
     - medium
     - The stepped buffer drives only the wire from the halo's edge to the
       pin; the field wire stays on the clkbuf_16 branch buffer.
     - sign-off electrical and clocks on release layout r76 (pass)
   * - R3-6
     - The gate copies: "at most 64 within 300 um" needs about 6 to 8
       copies, the plan gives 48.
     - low
     - The 300 um is half the box's perimeter: in the 158 um wide strip a
       part is at most about 140 um tall, hence 48 copies of about seven
       registers; 500 um parts (12 copies) changed the builder's tree and
       raised the skew to 0.93 ns (r62). Text corrected.
     - run record 009
   * - R3-7
     - Counts and names: 17 SRAM clock pins for 18; the 324 registers
       named as read-pointer synchronisers; insertion read as if scheduled
       pins were exempt.
     - low
     - Corrected: 18 pins; the registers are the record channels' and read
       units' addresses, the write FIFOs' read pointers and write-pointer
       synchronisers; insertion counts every sink.
     - clocking document, section 1
   * - R3-8
     - Floorplan figures: the second row strip's distances to the faces,
       the read bus's signal count, and the die-area goal's source.
     - low
     - The die area is a goal of the locked limits, fixed with the outline
       at the RTL freeze. The strips' distances (33.78 and 34.14 um south,
       33.48 and 34.44 um north) and the read bus (34 pins south, 6 east,
       2 north, from the SRAM's abstract) are corrected.
     - floorplan document
   * - R4-1
     - Both channels' return data cross the south band to the readback's
       return pair in the east strip. At a cut at x = 2,380 um about 280
       to 295 signals meet 298 met3 tracks of the band and the south halo
       after the router's reserve (94 to 99 %), with nothing left for the
       band's own nets.
     - high
     - None in the RTL, which is frozen. The count leaves out met1 over
       the rows and the vertical layers' jogs, which the routers use; the
       cut is judged on the global and detailed routes.
     - runs r77 to r92: no gcell edge short of tracks at the cut (r77's
       overflow stood in the west strip; run record 010); every detailed
       route without a violation
   * - R4-2
     - The mclk trunk reaches 2,860 um to the east strip's north end, 0.8 ns
       of wire more than the band's middle. Unbalanced that is 0.8 ns of
       skew at ss; balanced from r46's mean of 3.707 ns it passes the
       3.5 ns insertion limit.
     - high
     - The start is r76's tree (mean 2.951 ns, insertion 3.196 ns), not
       r46's. The trunk's subtrees are balanced on global-route estimates
       in the tree stage, and the trim stage delays early subtrees on the
       extracted wires, aiming at 0.45 ns of skew and 3.35 ns of insertion
       (clocking document, section 4).
     - clock report of the release run r97: mclk skew 0.581 ns and
       insertion 3.213 ns at ss (run record 010)
   * - R4-3
     - Channel 0's read lanes of ``ram[2]`` stand 935 to 1,010 um above the
       band, so a far-register bound of 550 um puts them on copies of the
       gate, 0.4 ns late at ss (r77), outside fifo_capture's window.
     - medium
     - Every register of the trunk gate stays on the trunk
       (TRUNK_FAR_HEIGHT 1,500 um); no copy of the gate is made on outline
       1.1.
     - runs r84 on: 0 registers on copies; release run r97: fifo_capture
       from -0.015 to +0.231 ns at ss and -0.018 to +0.082 ns at ff
   * - R4-4
     - The north faces of the north row keep 41.28 um to the core edge
       (30 um halo and an 11.28 um margin), over the 40 um bound.
     - low
     - The rows north of the field stand 30.40 um from the north faces:
       a strip of two rows under a soft blockage, as in the row channels,
       which also holds the buffers of the north faces' clock pins (the
       segment table's clock pin buffer stood 30 um off without it and
       drove 1.59 ns of slew, run r91). 598 rows: die 2,539.20 x
       1,648.32 um (4,185,414 um2, 1.540 : 1), 45.1 % at the floorplan.
     - floorplan check (``macro north margin``), release run
   * - P-1
     - A stop written in the first mclk cycles of a record sees the previous
       record's stop acknowledgement and empty FIFOs, shows stopped and
       shuts the datapath gate while the ingress starts the record (event
       protocol model, counterexample 1).
     - high
     - The record manager keeps the record running until the ingress has
       acknowledged its start (spec 6.3).
     - Murphi model amc_events (``make model``: the literal rule still
       fails); bench ``restart`` (stop swept 0 to 6 mclk after the start;
       fails on the design without the fix)
   * - P-2
     - A hold granted at the same aclk edge as an accepted trigger lets
       writing enter the held segment (hold protocol model, counterexample 2).
     - high
     - The held-segment trigger rule applies from the edge at which the
       ingress first sees the request; a trigger accepted before that edge
       refuses the hold (spec 6.3).
     - Murphi model amc_hold; bench ``hold`` (one trigger swept over 10
       aclk after the request; fails on the design without the rule)
   * - P-3
     - With one segment the table entry is written valid and then invalid
       by the same event, so a one-segment record can never be read back.
     - medium
     - CTRL.single: a record ends by itself after its last segment and keeps
       that entry (spec 5.7).
     - record unit bench (single records of 1 and 3 segments)
   * - E1-1
     - The write FIFO's read-pointer synchroniser and the event FIFO's
       release synchroniser run on the gated aclk. A record that stopped
       with the FIFO full in the aclk view (DROPS at 0xFFFF, DRAM writes
       held) leaves ``full`` stale at the next start: three words are
       dropped and counted one aclk edge after the clear, so the count's
       code is 0 for 16 ns only. With more than 2.8 ns of spread on the
       Gray bus the flag of ECO 1 would miss that 0 and stay set, and the
       three words are lost in any case.
     - high
     - No fix in ECO 1: the ingress of release 1.1 is unchanged. The
       flag's part is answered by the layout: the spread is 0.27 ns at
       ss. Revision B fixes the cause: both synchronisers, the write
       FIFOs' read-pointer registers and full flags run on free aclk
       (spec 2.2, 8 and 14).
     - ``scripts/gray_spread.tcl`` on the ECO layout (0.27 / 0.27 ns at
       ss, at most 2.5); bench ``startfull``, which fails on release
       1.1's RTL (run record 012)
   * - E1-2
     - "At most three mclk cycles old" cannot hold: a count change
       reaches the read after one aclk edge, the crossing (up to 12 ns)
       and two stages, up to 52 ns; and from the record start the read
       returns 0 before the count has cleared.
     - medium
     - Section 6.2 states five cycles and that the read returns the new
       record's count (0) from the record start until the clear has
       crossed.
     - bench ``counts``: every read is the previous final count or the
       new one, never a mix, and the new one once running is seen
   * - E1-3
     - The start edge, the first edge at which STATUS reads stopped = 0,
       also occurs in a readback (read runs keep stopped at 0) with a
       remembered start, and after mclk's reset.
     - medium
     - Section 6.2 ties the turn to the record start itself (the edge at
       which stopped falls for the start), says that a readback's read
       runs also hold stopped at 0, and gives the reads that follow a
       STATUS read with no readback running, or with running = 1.
     - bench ``counts`` (records without readbacks: no final count read
       after the read that showed stopped = 0)
   * - E1-4
     - The ECO plan said ``rec_start`` rises a cycle after ``acq_run``;
       both rise at the same edge.
     - low
     - ECO 1 document corrected; the margin to the clear (about 64 ns
       against 12 ns) stands.
     - reading of the record manager (no test)
   * - E2-1
     - The plan's map moved only the new flop's D and RESET_B. With CLK,
       SCE and SCD left on the cluster's tie net the flop keeps its reset
       value, so STATUS bit 10 reads 0 after an ignored write, and a scan
       shift passes by it.
     - high
     - The ECO's layout stage gives the flop its clock from the ungated
       ``mclk`` leaf nearest it among those that clock the register file,
       and inserts it in one of the shortest ``mclk`` chains on that chain
       flop's scan enable (ECO 2 document, section 3); the ECO document
       states it.
     - bench ``guard`` on the ECO's final netlist (sign-off ``gatesim``);
       the chain flush on the ECO netlist; hold at ff in sign-off
   * - E2-2
     - A timing write taken in the access right after sched_en falls
       acts while a run decided before the fall is still in flight: a
       DFI_T write can change tphy_wrlat for bursts whose data has not
       left.
     - medium
     - None in ECO 2 or revision C, whose rule tests sched_en alone as
       specified. The ports and registers document (section 6.2) gives
       the number of ``mclk`` cycles after the DFI_CTRL write that clears
       sched_en by which no command, data transfer or tRFC of the
       scheduler is left, from the timing fields (42 at the reset
       values). Software waits that many cycles, and a timing write
       before then is not supported.
     - documents (the bound, derived from the scheduler's RTL)
   * - E2-3
     - The floorplan check and the chain flush leave spare flops out of
       their counts; a spare flop on a chain would make a chain one flop
       longer than its list, and a chain other than a shortest one would
       unbalance the domain.
     - medium
     - The ECO writes its own chain list with the flop in it, in one of
       the shortest ``mclk`` chains (1,734 to 1,735 flops); the chain flush
       runs on the ECO netlist with that list.
     - chain flush on the ECO netlist (``make eco-measures``)
   * - E2-4
     - The trial's nand4 for the STATUS select tapped the file's decode
       of address bits 3:0 = 8 (``u_regs._0066_``), which lies on other
       bits' read returns: reg_rdata[2] fell to +0.579 ns (flow's timer),
       and its tap on the decode of bits 7:4 (a nor3b_1) broke that
       cell's load limit in sign-off.
     - low
     - The STATUS select is taken from the file's own select of address
       8 (an and2_4), whose net keeps its met4 wire and gains a branch
       (ECO 2 document, section 3).
     - sign-off ``slack`` and ``electrical`` on the ECO layout
   * - E2-5
     - A DCMD write that acts after sched_en falls waits only for runs in
       flight, not for a refresh: a command can follow a REF by less than
       tRFC.
     - medium
     - Not changed by ECO 2. Revision C closes it: a direct command
       waits until the bank timers and the refresh-cycle timer allow a
       command on phase 0 (C-2; ports and registers document, section
       6.2).
     - bench run ``registers,guard,dcmd``
   * - E2-6
     - ID[7:4] was called the base-layer revision, but layouts r100 and
       r111 of revision B differ in their base layers and would read the
       same value after a metal change.
     - low
     - ID[7:4] is the design (RTL) revision and ID[3:0] the metal
       revision on it (ports and registers document, section 6.3).
     - bench ``registers`` and ``guard`` (ID read)
   * - C-1
     - A granted readback waits for good. In state RB_EVENTS the record
       manager counts every release down, also with no event pending, so
       the release of an event written after the events were counted
       takes the count from 0 to 15. With the writer parked before the
       held segment no such release follows: STATUS stays at running,
       rb_busy and rb_held, and no record or readback starts until a
       reset (256 segments of 128 words, a trigger on every word, a
       readback of LAST_SEG + 10 to 22 after more than one lap).
     - high
     - Revision C counts a release down only while events are pending
       (spec 6.1).
     - bench run ``hold,readback_end``
   * - C-2
     - A DCMD written right after sched_en falls waits only for the run
       queue and the command stages: an MRS follows a REF by 30 tCK with
       tRFC = 300, and another goes out before the last WRA's write data
       and 15 tCK before its auto-precharge has ended (E2-5).
     - high
     - Revision C holds a direct command until the bank timers and the
       refresh-cycle timer allow a command on phase 0 and the data path
       has no word or read in flight. STATUS.dcmd_busy covers the wait
       (ports and registers document, section 6.2).
     - bench run ``registers,guard,dcmd``
   * - C-3
     - STATUS.stopped reads 1 for one cycle at the end of each read run,
       after its RDA and before its read data: the data path counts a
       read only from the edge after its RD is on the DFI, and the
       scheduler's busy has fallen in that cycle.
     - low
     - The data path's busy counts a read from the cycle in which its RD
       is on the DFI, for STATUS.stopped, the ``mclk`` gate and the record
       start alike (spec 5.7, 10.2).
     - bench run ``restart,stopped_reads``
   * - C-4
     - The stop acknowledgement rises one aclk edge (16 ns) after the
       write FIFOs' last Gray pointer change. A write pointer path more
       than about 4 ns slower than the stop's, within the 12 ns bound,
       lets STATUS.stopped rise and the ``mclk`` gate shut before the last
       word is visible. Later records store words at wrong addresses.
     - medium
     - The ingress raises the acknowledgement at the fourth idle aclk
       edge, 32 ns after the last pointer change, which exceeds the
       12 ns bound (spec 5.7, 8).
     - run lastword in ``make bench-meta`` with the write pointer's
       crossing 6 and 10 ns late
   * - B-1
     - Only the event FIFO's release synchroniser moves to free aclk in
       the plan of revision B; if the full flag or a register after the
       synchroniser stays gated, a record that stopped with seven events
       stored refuses the trigger on the next record's first word
       (pre = 0) from the stale flag.
     - high
     - The full flag is combinational from the free synchroniser's output
       and the gated write pointer, which does not move while the gate is
       shut; the specification says so (sections 2.2, 8 and 10.1).
     - bench ``startfull`` (a stop with seven events stored, then a
       trigger on the first word of the next record)
   * - B-2
     - At the new latency a second DCMD write, or a STATUS read, acts on
       the edge at which the first command's slot ends; the plan named no
       edge for "two slots after the write" or for dcmd_busy, so a
       verifier could not tell whether the second write is issued.
     - medium
     - The ports and registers document, section 6.2, counts the slot
       from the edge at which the write acts, gives dcmd_busy's edges,
       and states that the second write is accepted and the STATUS read
       returns dcmd_busy = 0.
     - bench ``registers`` (back-to-back DCMD writes, and a DCMD write
       then a STATUS read)
   * - B-3
     - The plan counted a read into the full flag exactly four aclk edges
       later; through a synchroniser it is four or five, so a bench built
       on the plan fails a correct design under the synchroniser model.
     - low
     - Section 2 of the ports and registers document gives a window
       (counted from five edges, not within the last four) and names the
       read's edge.
     - documents; bench ``overflow`` with the synchroniser model
       (``make bench-meta``)
   * - B-4
     - The specification, section 14, gave release 1.1's read path as two
       crossings within 5.4 ns; the floorplan document gives one crossing
       in each of two cycles of 5.04 ns.
     - low
     - Section 14 corrected.
     - documents
   * - B-5
     - The floorplan document's expected slacks (section 10.2) did not
       reproduce r97's placed figure they cite (0.30 ns apart), and took
       700 um for a pin distance of up to 850 um.
     - low
     - The r97 figure of the register path is -0.23 ns (the -0.53 ns was
       the record manager's path, also corrected in section 9.5); the
       distance is 850 um; the table is recomputed and states the
       smallest slack as about 3 ns.
     - placement of revision B (``regport_*`` slack lines, run record
       012)
   * - P-4
     - A readback of an uncaptured segment set rb_uncaptured but not
       rb_refused.
     - low
     - Both bits are set.
     - bench ``registers``, ``model``, ``restart``; record unit bench
   * - P-5
     - The SRAM read outputs (dout1) are limited to 27.56 fF, about 100 um of
       wire, but six of nine macros face channels without rows, so their
       capture flops stand far away (253 pins over at ss).
     - medium
     - A strip of two rows in each row channel, under a soft blockage, for
       the repair's buffers (run record 006).
     - sign-off electrical, runs r33 to r46 and whole4 (no pin over)
   * - P-6
     - Idle standard-cell power was 19.7 % of full load (r31): the schedulers, the
       record manager and the registers on free mclk clock their flops in
       idle.
     - medium
     - The record manager's address generators moved behind u_cg_mdp;
       enables on the registers that reload an unchanged value; rst_n timed
       for synthesis so that the free mclk units' enables get clock gates
       (run record 008).
     - own power script, layout r46 (netlist run passing)
   * - P-7
     - Clock-tree delay at ss is about 2.7 times that at ff, not 2 times as
       DR-12 assumed, so a -0.30 ns SRAM offset cannot lie within 150 ps at
       both corners.
     - medium
     - Targets of -0.15, +0.10 and 0.00 ns inside the bound for a ratio
       of 2.7, each group's own buffer trimmed on the routed parasitics
       at both corners (run records 007 and 009).
     - own clock report on release layout r76: every group met at ss and
       ff (closed)
   * - P-8
     - With tRTP + tRP <= 3, which no DDR3 speed bin allows, a DCMD
       can go out in the slot after the RD of a read run of one column
       that the scheduler decided before sched_en fell, before the
       read's data return (the DCMD written in the access after the
       DFI_CTRL write that clears sched_en). The RDA's precharge timer
       is then clear already, and the data path counts the read from
       the RD's own cycle, one cycle after the scheduler looks.
     - low
     - Not changed in revision C. The supported timing sets have
       tRTP + tRP >= 4 (integration notes, section 7.2), and the ports
       and registers document, section 6.2, states the case.
     - none; the bench's timing sets meet the bound (open)
