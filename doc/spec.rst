.. ==========================================================================
.. spec.rst : Valerian-AMC block specification and plan
.. ==========================================================================

=================================================
Valerian-AMC deep acquisition memory controller
=================================================

1. Overview
===========

``valerian_amc`` stores the sample stream of a two-channel 2 GS/s oscilloscope
in two DDR3 devices and reads a captured record back to the display processor.
One 256-bit sample word (32 samples of 8 bits) arrives on every ``aclk`` cycle.
The word is split into two 128-bit halves, one per memory channel. Each half
waits in a dual-clock write FIFO of four 512x32 SRAMs and is written to its
channel's x16 DDR3 device as one BL8 burst through a DFI 3.1 port at a 1:4
frequency ratio. Records are segmented and circular, with pre- and
post-trigger counts. Readback fetches both channels at the same word address,
merges them, rotates the bytes so that the trigger sample leads, and sends the
record to the display as 64-bit beats on ``dclk``.

The block is flat. Both memory channels are instances of one channel
datapath (scheduler, DFI data path and write FIFO).

2. Clocks, modes and resets
===========================

2.1 Clocks
----------

The three clocks are mutually asynchronous. Each is an input port. The
following table lists them.

======= ========= ======== =============================================
Clock   Period    Source   Logic
======= ========= ======== =============================================
mclk    12.0 ns   PHY      schedulers, DFI paths, record manager,
                           registers, readback write side
aclk    16.0 ns   ADC      ingress, write side of the FIFOs
dclk    20.0 ns   display  readback read side and output register
======= ========= ======== =============================================

The scan shift mode runs all three roots at 40.0 ns with ``scan_en`` = 1 and
``test_mode`` = 1.

2.2 Clock gates
---------------

Two gates stand near the roots (``sky130_fd_sc_hd__sdlclkp``, test enable on
``scan_en``).

``u_cg_acq`` gates ``aclk`` for the ingress datapath. Its enable is held
high by the free-running ingress control while a record runs and while a
stop is draining. The reset synchroniser, the run synchroniser, the stop
acknowledgement and the hold handshake are on free ``aclk``, so the gate
never stops the logic that opens it (DR-07). The write FIFOs' read-pointer
synchronisers and full flags and the event FIFO's release synchroniser
are on free ``aclk`` too, so the FIFOs' room follows ``mclk``'s reads and
releases while the gate is shut (E1-1). The event FIFO's full flag is
combinational from that synchroniser's output and the gated write
pointer, which does not move while the gate is shut (B-1).

``u_cg_mdp`` gates ``mclk`` for the write FIFOs' read side, the DFI data
paths, the readback write side and the record manager's address generators
(``u_rec.u_chan0``, ``u_rec.u_chan1``, ``u_rec.u_rd0``, ``u_rec.u_rd1``). Its
enable is the OR of: the run bit, a record start waiting, ingress not yet
acknowledged stopped, either write FIFO not empty, the event FIFO not empty,
any claimed run or DFI transfer in flight, any write or read run offered,
and readback busy or its request in progress (DR-08).

Free ``mclk`` keeps the logic that must act while the gate is shut: the
schedulers with their refresh timers, the registers, the event FIFO's
pointer synchroniser, and the record manager's run state, clear sweep,
readback request and hold handshake, status, segment-table ports and the
``mdp_en`` register itself. The address generators act only at a record
start, a claim, a visible event and a readback start. Each follows a cycle
in which a cause of the enable holds (a start waiting, a run offered, an
event not released, the readback state not idle), so the gate is open at
the edge where they act, and an offer never stands for more than one cycle
with the gate shut.

2.3 Reset
---------

``rst_n`` is asynchronous and active low. Each domain has its own reset
synchroniser on its free-running clock. Assertion reaches every domain at
once. Release reaches each domain two of its own clock edges after ``rst_n``
rises, so the domains leave reset at different times, and a domain whose
clock is stopped stays in reset until its clock runs. With ``test_mode`` = 1
the synchronisers are bypassed and ``rst_n`` drives the domain resets
directly.

The following table gives the behaviour of each domain while it is in
reset.

=========== ===============================================================
Domain      While in reset
=========== ===============================================================
aclk        ``samp_valid`` and ``trig_strobe`` are ignored; no FIFO or
            event is written; the hold handshake answers nothing.
mclk        ``reg_ack`` stays 0; every DFI command output is deselect
            (``cs_n`` = 1); ``wrdata_en`` and ``rddata_en`` are 0;
            ``rddata_valid`` is ignored; ``init_start`` = 0,
            ``reset_n`` = 0, ``cke`` = 0.
dclk        ``rb_valid`` = 0.
=========== ===============================================================

Every domain reset empties the state of that domain, including the FIFO
pointers on its side. Because ``rst_n`` is the only reset input, a reset
always reaches all three domains; the domains differ only in when they
leave reset. A request presented in the first cycle after a domain leaves
reset is served (a register access is acknowledged, a sample word is taken
if a record runs, a readback beat is offered once data exist).

After reset the segment table is cleared (section 5.6) before a record or a
readback can start.

3. Ports
========

The ports, their timing and the DFI conventions are given in the
Valerian-AMC ports and registers document (sections 1 to 5).

4. Registers
============

The register map and the rules where register requests meet are given in
the Valerian-AMC ports and registers document (section 6).

5. Records
==========

5.1 Geometry
------------

A record has ``S`` = REC_GEOM[7:0] + 1 segments of ``2^k`` words each
(k = 5 to 24, S x 2^k at most 2^24). Segment ``n`` occupies word addresses
``[n * 2^k, (n+1) * 2^k)`` on both channels. ``pre`` + ``post`` + 1 must not
exceed ``2^k`` and ``post`` must be at least 1; other settings are not
supported.

5.2 Word addresses
------------------

When a record starts, the word counter ``w``, the segment ``c`` and the
position ``q`` are 0. Each stored word gets the address
``c * 2^k + (q mod 2^k)``, then ``w`` and ``q`` increase by one. When a
segment ends after a word, ``c`` becomes ``(c + 1) mod S`` and ``q`` is
rounded up to the next multiple of 4. A segment therefore starts on the next
bank of the rotation with address bits [1:0] = 0, and no bank run crosses a
segment boundary (second review, case 2). The low five address bits follow
the rotation, so a segment boundary costs no bank recovery (DR-04).

5.3 Triggers
------------

Within a segment, words are counted from the segment's first word. A
trigger is accepted on a stored word that carries ``trig_strobe`` when all of
these hold:

* at least ``pre`` words of the current segment precede the word,
* no trigger is accepted yet in the current segment,
* the event FIFO has room (else the trigger is refused and REFUSED counts
  it),
* accepting it would not end the current segment into the held segment
  (else it is refused and counted; section 6.3).

The trigger word is ``T`` with trigger byte ``o`` = ``trig_offset``. The
segment ends after word ``T + post``: it stores ``pre`` words before ``T``,
``T`` and ``post`` words after it. The word ``T + post`` is stored so that
the byte rotation of the last output word has its data (second review,
case 5). Before the trigger the segment is written circularly, so it keeps
the newest words. A trigger strobe on a dropped word, before the pre-fill,
or after a trigger in the same segment is ignored and not counted.

5.4 Segment events
------------------

When a segment ends, the ingress writes one event into the event FIFO:
the index ``w`` of the segment's last word (16 bits), the segment number,
the trigger word address (24 bits) and the trigger byte ``o``. The event
FIFO holds 8 events and crosses with 4-bit Gray pointers.

Order across the crossing (DR-03): an event is written in the same ``aclk``
cycle as its last word's FIFO write. The event FIFO publishes its write
pointer one ``aclk`` edge after the write; the data FIFOs publish theirs two
edges after the SRAM write edge. Both pointers cross through two-stage
synchronisers, so ``mclk`` sees an event no later than its word.

Each channel applies events on its own (second review, case 1). Each has its
own copy of ``c``, ``q`` and the word index, and its own read position in the
event FIFO. A channel claims a word for DRAM only once the word is visible,
and the event for that word, if any, is then visible too. An event leaves
the FIFO in the cycle in which the later of the two channels claims the run
that holds its word. LAST_SEG and the write of the segment table follow at
the next edge.

Event FIFO room: a trigger is refused while the FIFO holds 7 or more
events, since one more event may still be on its way from the ingress's
output register. Each event stands for at least ``pre + post + 1`` words. The largest backlog of
words waiting in a write FIFO at full rate with readback running is about
40 words (a refresh behind a read group, section 7.4), so ``pre + post`` of 7
or more is served without refusals.

5.5 Segment table
-----------------

``u_rec.u_segtab`` (256 x 32) holds one entry a segment: [23:0] trigger word
address, [28:24] trigger byte, [31] valid. When an event leaves the FIFO,
entry ``n`` of its segment is written valid, and entry ``(n + 1) mod S`` is
written invalid, since writing has entered that segment. With ``S`` = 1 in
a continuous record this is entry ``n`` itself: writing goes on in the
only segment, so its entry ends invalid and cannot be read back. The last
segment of a single record is the exception (section 5.7).

5.6 Segment-table clear
-----------------------

After reset and before each record the table is cleared in a sweep of 256
``mclk`` cycles (STATUS.clearing = 1), so valid bits belong to the current
record only (second review, case 6). The record start and readback requests
wait for the sweep.

5.7 Stop
--------

Writing CTRL.run = 0 stops the record. The record manager ends the record at
the next ``mclk`` edge, and the ingress takes no word sampled after the first
``aclk`` edge that follows that edge (one ``aclk`` edge later where the
synchroniser resolves late). A stop written before the ingress has
acknowledged the record start acts from the ``mclk`` edge at which the record
manager sees the acknowledgement (section 6.3). The ingress finishes the
writes and events already accepted and acknowledges the stop to ``mclk`` on
free ``aclk`` at the fourth idle ``aclk`` edge after its last write, 32 ns
after the write FIFOs' last Gray pointer change, so that ``mclk`` always
sees the last write pointer before the stop (section 8). Only then does
``u_cg_acq`` close (second review, case 4). The channels write the words left
in their FIFOs, including a last bank run of fewer than four words.
STATUS.stopped becomes 1 once the ingress has acknowledged, both write FIFOs
and the event FIFO are empty, and no claimed run or DFI transfer is in
flight. A read is in flight from the cycle in which its RD is on the DFI
until its data have returned, so STATUS.stopped stays 0 while a read run's
data are still to return. A segment whose ``post`` count has not finished at
the stop is not marked valid. A new record starts only from the stopped
state.

A record started with CTRL.single = 1 is a single record. CTRL.single is
copied at the record start, as REC_GEOM is. A single record ends by itself
after segment ``S - 1``:

* The ingress takes no word after the word that ends segment ``S - 1``,
  and finishes the writes and events already accepted, as for a stop.
* When the event of segment ``S - 1`` leaves the FIFO, entry ``S - 1`` is
  written valid and entry 0 is not invalidated, since no writing follows.
  All ``S`` entries are then valid, also for ``S`` = 1.
* In segment ``S - 1`` the hold and trigger rules of sections 5.3 and 6.3
  treat no segment as the next one.
* STATUS.stopped rises after the drain, as for a stop. CTRL.run stays 1.
  No record starts until CTRL.run has been written 0; a readback request
  is served meanwhile. Writing CTRL.run = 0 before the end stops the record
  as above.

6. Readback
===========

6.1 Request
-----------

Writing RB_CTRL with start = 1 asks for segment ``n``. The record manager
reads entry ``n``. If it is not valid, the request is refused with
rb_uncaptured = 1. Otherwise the hold handshake (section 6.3) asks the
ingress to hold segment ``n``; a refused hold ends the request with
rb_uncaptured = 0. The entry read before the handshake can be older than
the events still waiting in the event FIFO. After a grant the record
manager therefore waits until every event visible at the grant has left the
FIFO and its table writes have ended, and then reads entry ``n`` again. It
takes the number of events that the FIFO holds four cycles after it sees
the grant and counts releases down from that number until it reaches 0, so
releases of events that arrive after that count are not counted. The
second value gives the reads, and an entry that is then invalid ends the
request with rb_uncaptured = 1. STATUS.rb_held is 1 from the grant until
the hold is released.

6.2 Reads and rotation
----------------------

With trigger address ``A`` (in-segment position ``A mod 2^k``) and base
``B = n * 2^k``, the readback reads ``pre + post + 1`` words at
``B + ((A mod 2^k) - pre + j) mod 2^k`` for ``j`` = 0, 1, ... on both
channels, in groups of ``G`` = RB_DEPTH / 4 words. The stored word ``j`` is
``{channel 1 word, channel 0 word}``. Output word ``i`` (``i`` = 0 to
``pre + post - 1``) is byte ``o + t`` of the stream of stored words from
``j = i``, for ``t`` = 0 to 31: bytes ``o`` to 31 of stored word ``i``
followed by bytes 0 to ``o - 1`` of stored word ``i + 1``. The trigger
sample is byte 0 of output word ``pre``. Exactly ``pre + post`` output words
are sent, as ``4 x (pre + post)`` beats. The readback ends, and rb_busy
falls, when the last beat has been taken. The hold is released, and rb_held
falls, when the last read run has been claimed on both channels. A channel
issues its claimed runs in order, so a write claimed later follows the
reads.

6.3 Held segment
----------------

The hold request and the held segment number cross to ``aclk`` by a
four-phase handshake on free ``aclk``. The ingress refuses the hold when
segment ``n`` is the segment being written, or when a trigger has been
accepted in the current segment and ``n`` is the next segment (second
review, case 3). While no record runs, every hold is granted. From the
``aclk`` edge at which the ingress first sees the synchronised request, a
trigger whose segment end would enter the requested segment is refused
(DR-05); the current segment stays circular and no word is dropped. A
trigger accepted before that edge makes the hold refused, so a grant and an
accepted trigger into the held segment never meet (the hold protocol
model's counterexample).

A record start is acknowledged by the ingress (its stop acknowledgement
falls). The record manager keeps the record running until it has seen that
acknowledgement, so a stop written in the first cycles of a record never
reads the previous record's acknowledgement as stopped (the event protocol
model's counterexample).

6.4 Rate
--------

Read groups are paced by a credit that grows by one each slot while a
readback runs, up to 16G, starting at 8G. A group of ``g`` words needs and
spends ``8g - 1`` credits. The readback thus returns one word every
``8 - 1/G`` ``mclk`` on average when the display takes a beat on at least
84% of ``dclk`` cycles (DR-10), and never takes more read slots than the
frame of section 7.4 grants.

7. Channel scheduler
====================

7.1 Runs
--------

Words are written in bank runs: the words of one run share address bits
[23:2] and one activation. A run is ACT, then WR in consecutive slots,
the last one WRA. A run holds four words, fewer at a segment end or when
a stop flushes the FIFO. Reads use the same run form (ACT, RD, ..., RDA).
A run is claimed only when all its words are visible in the write FIFO
(second review, case 2: its first word's segment is then known).

7.2 Issue decision
------------------

The issue decision is one register stage (DR-13). Per-bank ready flags,
the refresh-due flag, the four-activate window and the bus turnaround
limits are registered one cycle ahead of the decision. The decision picks
at most one run or one refresh a cycle, in this order: a forced refresh,
a read group when its credit, its return-FIFO room and its banks allow, a
write run, a refresh that is due. A run's commands are then fixed: its ACT
goes out on phase 3 of the slot after the decision or later, as tRRD and
tFAW allow, and its column commands follow in consecutive slots from the
first slot that tRCD and the bus turnaround allow.

7.3 Timing checked
------------------

Every command meets tRCD, tRP, tRAS, tRC, tWR (write recovery before the
auto-precharge), tWTR, tRTP, tRRD, tFAW, tRFC, tCCD = 4, and the CL and CWL
bus turnarounds, all from the registers. The first refresh falls due in
the first slot with DFI_CTRL.sched_en = 1 after reset, and one more every
tREFI after it, counted only while sched_en = 1. A new tREFI applies from
the next refresh that falls due, and the interval in progress ends with the
old value. Up to eight refreshes may be owed (JEDEC postponement). With four
owed, no new write run is claimed; with seven owed, refresh goes before any
other run.

7.4 Frame
---------

One burst fills one slot of the data bus. Writes need 0.75 of the slots
(62.5 MHz / 83.33 MHz). With reads on phase 1, a write-to-read turnaround
costs two idle slots (CWL + 4 + tWTR = 13 tCK from WR to RD) and a
read-to-write turnaround one (CL + 6 - CWL = 6 tCK). One refresh costs about
20 slots: four for write recovery and tRP, 14 for tRFC and two for the next
tRCD, that is 3.1% of the slots at tREFI = 7.8 us (650 slots); the table
below rounds it up to 3.2%. A read group of ``G`` words paced at ``8G - 1``
slots makes a frame of ``8G - 1`` slots. The following table gives each
frame's slots for writes, reads and turnarounds, and the slots to spare.

======== ====== ====== ====== ====== ====== ==========================
RB_DEPTH G      Frame  Writes Reads  Turn   Spare (refresh 3.2%)
======== ====== ====== ====== ====== ====== ==========================
16       4      31     23.25  4      3      0.75 - 0.99 = -0.24
20       5      39     29.25  5      3      1.75 - 1.25 = 0.50
24       6      47     35.25  6      3      2.75 - 1.50 = 1.25
28       7      55     41.25  7      3      3.75 - 1.76 = 1.99
======== ====== ====== ====== ====== ====== ==========================

RB_DEPTH 16 cannot sustain full rate with readback in this scheme. At
tREFI = 3.9 us refresh takes 6.4%, and only RB_DEPTH 28 keeps a positive
spare (0.23 slots a frame). The write FIFO (512 words) absorbs the gaps of a
refresh and a read group.

8. Clock-domain crossings
=========================

Every synchroniser is an ``amc_sync`` (two stages) or an
``amc_rst_sync``. The following table lists every crossing, its scheme,
the clock of its synchroniser, and what the synchroniser holds while that
clock's gate is shut.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 26 16 40

   * - Signal
     - From
     - To
     - Scheme
     - Clock
     - While the gate is shut
   * - rst_n
     - pin
     - each
     - reset synchroniser, 2 stages
     - free aclk, mclk, dclk
     - follows rst_n (no gate)
   * - write FIFO read pointer
     - mclk
     - aclk
     - Gray, 10 bits, 2 stages
     - free aclk
     - follows the reads (no gate)
   * - write FIFO write pointer
     - aclk
     - mclk
     - Gray, 10 bits, 2 stages
     - gated mclk
     - the last write pointer: the mclk gate opens before a record writes and shuts only after its last pointer has crossed (section 2.2)
   * - event FIFO release pointer
     - mclk
     - aclk
     - Gray, 4 bits mod 16, 2 stages
     - free aclk
     - follows the releases (no gate)
   * - event FIFO write pointer
     - aclk
     - mclk
     - Gray, 4 bits mod 16, 2 stages
     - free mclk
     - follows the writes (no gate)
   * - event FIFO words
     - aclk
     - mclk
     - held, read behind the pointer
     - none
     - no synchroniser
   * - run request
     - mclk
     - aclk
     - level, 2 stages
     - free aclk
     - follows (no gate)
   * - stop acknowledgement
     - aclk
     - mclk
     - level, 2 stages
     - free mclk
     - follows (no gate)
   * - hold request, segment
     - mclk
     - aclk
     - four-phase handshake, data held
     - free aclk
     - follows (no gate)
   * - hold grant, refusal
     - aclk
     - mclk
     - levels, 2 stages
     - free mclk
     - follows (no gate)
   * - DROPS, REFUSED
     - aclk
     - mclk
     - Gray counts, 2 stages
     - free mclk
     - follows (no gate)
   * - record settings
     - mclk
     - aclk
     - static during a record
     - none
     - no synchroniser
   * - readback read counter
     - dclk
     - mclk
     - Gray, 4 bits mod 16, 2 stages
     - gated mclk
     - an older count, which shows less room, so the write side is only held back; fresh two edges after the gate opens
   * - readback write counter
     - mclk
     - dclk
     - Gray, 4 bits mod 16, 2 stages
     - free dclk
     - follows (no gate)
   * - readback buffer
     - mclk
     - dclk
     - held, read behind the counter
     - none
     - no synchroniser
   * - readback end
     - dclk
     - mclk
     - through the read counter
     - gated mclk
     - as the read counter

The stop acknowledgement rises at the fourth idle ``aclk`` edge after the
last write, 32 ns after the write FIFOs' last Gray pointer change, which
exceeds the 12 ns bound of every ``aclk`` to ``mclk`` path. At ``mclk`` the
last pointer therefore reaches ``wptr_m`` (two synchroniser stages and one
register) no later than the stop passes its own two stages, whatever the
two paths' delays within the bound. STATUS.stopped, the ``mclk`` gate's
enable and the record channels' flush, which trust the two together, never
act before the last word is visible.

The register file reads DROPS and REFUSED as 0 from a record start until
the synchronised code of the clear has read 0, so that no read shows a
mix of the old and the new code (ports and registers document, section
6.2). ECO 1 made that change on release 1.1's layout; revision B has it
in the RTL.

9. Design for test
==================

Full scan with 8 chains, each in one clock domain: aclk 2, mclk 5, dclk 1.
Flops are swapped to scan flops after the floorplan and stitched by place
after the first global placement. No chain ends on a synchroniser's first
stage. Clock gates take ``scan_en`` on their test enable, and ``test_mode``
bypasses the reset synchronisers.

10. Units
=========

10.1 Hierarchy
--------------

The following table lists the units and their clocks.

==================== ==================== ===============================
Instance             Module               Clock
==================== ==================== ===============================
u_rst_sync_a/m/d     amc_rst_sync         aclk, mclk, dclk (free)
u_cg_acq, u_cg_mdp   amc_cg               aclk, mclk roots
u_regport            amc_regport          mclk
u_regs               amc_regs             mclk
u_ingress            amc_ingress          aclk (control free, datapath gated)
u_evfifo             amc_evfifo           aclk gated write, free release
                                          synchroniser and full flag,
                                          mclk read
u_rec                amc_recmgr           mclk; address generators gated
u_rec.u_segtab       amc_sram_256x32      mclk
u_ch0, u_ch1         amc_channel          as its units below
u_chN.u_wfifo        amc_wfifo            aclk gated write, free read-
                                          pointer synchroniser, register
                                          and full flag, mclk gated read
u_chN.u_wfifo.u_ram  amc_sram_512x32 (x4) aclk port 0, mclk port 1
u_chN.u_sched        amc_sched            mclk
u_chN.u_dfi          amc_dfi              mclk gated
u_rb                 amc_readback         mclk gated, dclk
==================== ==================== ===============================

10.2 Contracts between units
----------------------------

Register port to register file. ``u_regport`` takes a request at the
pins into ``port_we``, ``port_addr`` and ``port_wdata``, which hold until
the next request, and raises ``port_req`` for one cycle. The register
file acts on the request at the next edge. ``port_rdata`` is the read
value of ``port_addr``, combinational in the register file, and
``u_regport`` registers it into ``reg_rdata`` with ``reg_ack``.

Register words. ``cfg_t0``, ``cfg_t1``, ``cfg_t2`` and ``cfg_dfi_t`` are the
DRAM_T0, DRAM_T1, DRAM_T2 and DFI_T registers as laid out in the ports
and registers document, section 6.1. ``dcmd_word`` is DCMD[23:0].

Ingress to FIFOs. ``wr_en`` writes ``wr_data[127:0]`` into channel 0 and
``wr_data[255:128]`` into channel 1 at the same ``aclk_g`` edge. ``full`` is 1
when at most one entry is free, because the ingress decides a word one cycle
before its write; no word is taken into the output register while
``full0`` or ``full1`` is 1. In that same cycle it may raise ``ev_wr``
with the event of the word (section 5.4). ``ev_full`` is 1
with 7 or more events stored; room for an event is checked when its trigger
is accepted. The write FIFO's SRAMs capture the word at that edge; the
FIFO publishes its Gray write pointer two ``aclk_g`` edges later. The event
FIFO captures the event at the same edge and publishes its pointer one edge
later. Event layout: [15:0] word index, [23:16] segment, [47:24] trigger
address, [52:48] trigger byte.

Ingress control. ``acq_run`` is an ``mclk`` level, synchronised in the
ingress on free ``aclk``. ``stop_ack`` is an ``aclk`` level: 1 after reset,
and while no record runs from the fourth idle ``aclk`` edge after the last
write into the write FIFOs (section 8), 0 from the edge where a record
starts. ``cg_en`` is 1 while the synchronised run is 1 or ``stop_ack``
is 0. The record counters restart when the gated datapath sees the run
rise. ``rec_*`` settings are static while ``acq_run`` = 1 or
``stop_ack`` = 0.

Hold handshake. ``hold_req`` (``mclk`` level) and ``hold_seg`` (stable while
``hold_req`` = 1 and one cycle before). The ingress answers on free ``aclk``
with ``hold_grant`` or ``hold_refuse`` (levels, at most one of them 1), which
fall after ``hold_req`` falls. While ``hold_grant`` = 1 the trigger rule of
section 6.3 applies.

Write runs. ``wptr_m`` is the channel's write-FIFO write pointer (10 bits,
binary) after its synchroniser and one more register. The write FIFO's
``full`` is a register computed from the pointers as they will be after the
edge, with the synchronised read pointer. The record manager keeps a claim
pointer for each channel and offers ``wr_run_valid``, ``wr_run_addr`` (address of
the first unclaimed word) and ``wr_run_len`` (1 to 4 words, the run up to
address bits [1:0] = 3 or to the segment's last word). ``wr_run_valid`` is 1
when all ``wr_run_len`` words are visible, or, once the ingress has
acknowledged a stop, when at least one word is visible (``wr_run_len`` is
then cut to the visible words). All three are registered and computed from
one consistent view of ``wptr_m`` and the event FIFO. A one-cycle
``wr_claim`` pulse with ``wr_claim_len`` = ``wr_run_len`` takes the run;
the offer is then stale for one cycle and the scheduler makes no claim in
the cycle after a claim.

Read runs. ``rd_run_valid``, ``rd_run_addr`` and ``rd_run_len`` (1 to 4, up
to address bits [1:0] = 3, or fewer words left) offer the next read words of
the readback; ``rd_claim`` with ``rd_claim_len`` (1 to ``rd_run_len``) takes
them, with the same one-cycle rule. Both channels get the same addresses.
``rb_active`` is 1 from the edge at which the readback starts its reads,
after the grant and the entry's second read, to the last read claim.

Scheduler to data path. ``fetch`` reads the word at the FIFO's read pointer
from port 1 of its SRAMs and advances the pointer; the SRAM data are valid
from the falling edge of the next cycle until the next fetch, and the data
path captures them at the rising edge after. The WR for that word is on the
DFI command outputs exactly two cycles after ``fetch``, and ``wr_issue`` is 1
in that cycle. ``rd_issue`` is 1 in the cycle where a RD is on phase 1 of
the DFI command outputs. ``ret_room`` is 1 when the return FIFO is empty and
no read is outstanding, so a group of ``G`` words fits. ``busy`` of a channel
is 1 while any claimed run, fetched word or read is in flight, a read from
the cycle in which its RD is on the DFI until its data have returned. The
data path's part of it (``dfi_busy``) also goes to the scheduler, which
fires a direct command in a cycle only where ``dfi_busy`` was 0 in the
cycle before, the bank and refresh timers were clear two cycles before
(they count in the frame of the planned slot, which reaches the DFI three
cycles after it is planned), and no claimed run or command is left in its
stages. The command is on the DFI from the next edge, in the slot that
the ports and registers document, section 6.2, gives.

Return FIFO to readback. ``ret_valid`` and ``ret_data`` show the oldest read
word; ``ret_pop`` removes it. The readback pops both channels together.

Readback start. ``rb_go`` (one cycle) starts a readback of ``rb_words``
output words (``pre + post``) with trigger byte ``rb_offset``; the readback
pops ``rb_words + 1`` words from each channel. ``rb_busy`` (gated ``mclk``)
is 1 from ``rb_go`` until the ``dclk`` side has taken the last beat.

Clock-gate enable. ``mdp_en`` comes from a register in the record manager on
free ``mclk``, so it changes one cycle after its causes.

11. Floorplan
=============

The floorplan is derived in the Valerian-AMC floorplan document from the
data flow: a 3 x 3 field of the nine SRAMs with 60 um channels between
columns and 73 um channels between rows, each row channel holding a strip
of rows for the buffers of the SRAM pins, and a like strip north of the
field; both channels' logic in a south band under the DFI pins (channel
0 west, channel 1 east); the ingress, event FIFO, record manager and
register port in a west strip under the sample pins (most of the record
manager and the register file stand beside the schedulers in the south
band, and revision B holds the register port's own registers at the
``reg_*`` pins, floorplan document, section 10); and the readback in an
east strip, its dclk output registers at the strip's north end under the
``rb_*`` pins. The outline of release 1.1 is 1.540 : 1 (2,539.20 x
1,648.32 um), the requirements' rectangle of about 3:2 (floorplan
document, section 9). Release 1.0 stood at 1.38 : 1, with the readback's
mclk side in the south band (floorplan document, sections 1 to 8).

Utilisation is the standard-cell area over the core less the macros and
their keep-outs (the area of the rows that remain after the rows are cut
at every keep-out). The requirements start it at 46%; each band's depth is
its units' synthesised area over 46% and over the band's length.

12. Clocking
============

The clock trees and the skew schedule are given in the Valerian-AMC
clocking document, with each offset's reason, its target and its achieved
arrival at ss and ff. Outside the scheduled offsets, each domain's skew is
at most 0.6 ns; its insertion delay is at most 3.5 ns at both corners,
clock gates and scheduled pins included. An offset made of tree delay is
about 2.7 times larger at ss than at ff, so each target lies within
0.33 ns of the mean and each group is aimed at ss at the middle of the
range that meets its target at both corners (DR-12, P-7). The scheduled
groups are the
FIFO SRAMs' read clocks and the segment table's clocks (early), the
capture flops of their read data (late), and the FIFO SRAMs' write clocks
(at the mean). Port registers stay at the mean arrival.

13. Verification plan
=====================

13.1 Top-level bench
--------------------

The top-level bench is self-checking: a DRAM model with a DDR3 timing
checker on each DFI port, a scoreboard of the stored words and of the
segment table, a display sink that compares every readback word, a
register-port checker and a watchdog. Each run ends on one BENCH PASS or
BENCH FAIL line. The sign-off command runs twelve runs, its largest
number, within a budget of 40 s together. The twelve runs of revision B
took 5.4 s (sign-off ``bench`` check, run so_cov).

The following table lists the runs.

============ ==============================================================
Run          What it exercises
============ ==============================================================
workload     full-rate record with a held readback, readback rate, idle
triggers     trigger rules, short segments, a readback that wraps high
refusals     event-FIFO room, pre 0 and post 1, segments across the space
hold         held segment, hold refusals, tRCD 13, hold at a trigger edge;
             readbacks asked for just ahead of the writer (readback_end)
backpressure display back-pressure, read-data gaps, CL 11, tFAW 63
restart      stop in traffic, remembered and cancelled starts, early stop;
             STATUS.stopped across read runs (stopped_reads)
overflow     refresh spacing, drops under slow refresh
registers    every register, direct commands, a single record, requests
             at the port's full rate, timing writes with sched_en = 1;
             direct commands behind a REF and behind write runs (dcmd)
reset        reset during a readback; dclk stopped across a reset; a
             readback of 8,200 words cut by reset
model        the reference model's four cases
counts       DROPS and REFUSED read around 16 record starts
startfull    eight record starts after a stop with a FIFO full; stops that
             end a record on a lone word (lastword)
============ ==============================================================

A run named in brackets is a test of its own that shares the sign-off
run of the row, so the number of runs stays at twelve.

The watchdog ends a run after 400 us of simulated time, and counts and
startfull after 1,600 us, since each of them drops 0xFFFF words at full
rate (1.05 ms).

The register-port checker holds every access to section 3 of the ports
and registers document. A request is taken where ``reg_req`` = 1,
``reg_ack`` = 0 and the edge before took none, ``reg_ack`` must be 1 in
exactly the second cycle after the taking edge, and ``reg_rdata`` must be
0 outside a read's acknowledgement. The plusarg ``+reg_ack_cycle=1``
selects release 1.1's first cycle, which is needed only to run the bench
on that release's RTL. Checks that count ``mclk`` edges from an access
count them from the edge at which its write acts and its read value is
taken, where ``reg_ack`` rises.

The registers run also writes DCMD twice at the port's fastest rate, to
different commands and channels, and once more followed at that rate by
a read of STATUS. Each command must appear at phase 0 in exactly the
slot that section 6.2 of the ports and registers document gives, counted
from the edge at which its write acts, no other command may appear, and
the read must return dcmd_busy = 0. A DCMD write that acts while
dcmd_busy = 1 cannot be made at that rate with no run in flight, so the
run makes none. On release 1.1's RTL the run fails, since that release
ignores the second write and the read returns dcmd_busy = 1.

The runs that keep the DDR3-800 timings (workload, triggers, restart,
registers, reset, model, counts, startfull) bring the DRAM up without
writing DRAM_T0 to DFI_T: they read the four registers back and check
their reset values. The scheduler's timer load values then come from the
reset alone. The other runs write their timings with the scheduler off.

The run counts came with ECO 1 (ECO 1 document) and is part of the bench
now. To keep twelve runs, the four model cases share one run, and the
reset run takes the phase with dclk stopped. It ends 16 records with
drops and refusals at non-zero counts (one at 0xFFFF) and reads DROPS and
REFUSED as fast as the register port allows around each start, against
section 6.2 of the ports and registers document. It passes without the
synchroniser model, where no synchroniser can mix bits. On release 1.1's
RTL it fails, because that release reads the final count after
STATUS.stopped has fallen, and with the model it also reads mixes of two
counts.

The run startfull answers finding E1-1 (section 14). Each of eight
records stops with the DRAM writes held (DFI_CTRL.sched_en = 0), in turn
with both write FIFOs and the event FIFO full and words dropped (0xFFFF
at the first stop), and with the event FIFO alone full. The writes are
released once the acquisition gate has shut, with ``aclk`` edges 0.5 ns
after ``mclk`` edges, and the next record starts at one of four run-write
phases against ``aclk``, with samples at full rate through its start and
a strobe on each of its first words. Its first stored word must carry an
accepted trigger, DROPS and REFUSED must read 0, every word from the first
stored one on must reach its address in order, and the first stored word
must follow the run write by as many ``aclk`` edges as after the other
kind of stop at the same phase. On release 1.1's RTL the run fails: each
start after a stop with the write FIFOs full drops and counts three
words, and each start after a stop with the event FIFO full refuses its
first trigger.

Revision C's four tests (section 16) each fail on release 2.2's RTL.
readback_end asks for segment LAST_SEG + d, for d = 4 to 30, with 256
segments of 2^7 words, pre 0, post 2 and a strobe on every word at full
rate; each request must end, a granted one with its segment read back and
rb_held and rb_busy at 0. dcmd writes DFI_CTRL = 0x03 and DCMD (MRS to MR2
on both channels) in the next access, six times 0 to 60 slots after a REF
with tRFC = 300 tCK, and eight times 0 to 3 slots after a WR of a record;
the DRAM models hold each direct command to JEDEC DDR3 (only NOP or
deselect within tRFC of a REF, MRS with every bank precharged and tRP met)
and to section 6.2 of the ports and registers document (no run's data in
flight), and it must leave within four slots of the first slot that these
rules allow. stopped_reads reads STATUS back to back through readbacks
with trddata_en = 31, and each read with stopped = 1 must find no DFI
transfer in flight. lastword stops four records so that the last word
taken stands alone in its bank run, with that word's ``aclk`` edge at each
of the four phases against ``mclk``, and STATUS.stopped may read 1 only
once that word is in DRAM. With the synchroniser model it allows one
more word where that edge falls within the aperture, as section 5.7
allows.

The synchroniser model (``tests/meta/amc_sync_meta.sv``) replaces
``amc_sync``, and so every data synchroniser of the block, in a build of
the bench: a bit that changed within a tenth of the capturing clock's
period before its edge resolves to either value. ``make bench-meta``
first checks that counts fails with the model on release 1.1's RTL with
reads that mix two counts. It then checks that readback_end, dcmd,
stopped_reads and lastword fail on release 2.2's RTL, lastword with the
write FIFOs' pointer synchroniser 6 ns late (and 10 ns late with ``aclk``
moved 1 ns), each on its own failed check. The delay stands for a routed
``aclk`` to ``mclk`` path of the write pointer slower than the stop
acknowledgement's: the constraints bound each crossing path by 12 ns and
none against another. Last it runs the twelve runs with the model twice,
at the bench's own clock phases and with ``aclk`` moved 1 ns, and lastword
with the pointer 6, 10 and 12 ns late at both sets of phases, and fails
if any run fails. At both sets of phases no ``aclk`` edge falls
within 1.6 ns after an ``mclk`` edge, so the synchronisers on ``aclk``
capture within the aperture only in the drains of startfull.

The reset synchroniser ``amc_rst_sync`` takes no such model. Its input is
a constant 1, so its only crossing is the release of ``rst_n``, and a
domain leaves reset two of its own edges after ``rst_n`` rises (section
2.3) only where that release is clear of the edge. The bench releases
``rst_n`` at least 1.5 ns from every edge of the running clocks and checks
the edge exactly: a register read held over the release must be taken at
the third ``mclk`` edge after it, the first out of reset. A model acts
only on a release within its aperture, and there it moves the domain's
release by one edge, which that check reports as a fault. Such a model
would therefore either never act or fail the bench by design.

13.2 Mutants
------------

The sign-off command's mutant check draws 30 mutants over all modules
and 20 in control logic and runs the bench against each. On revision B's
RTL the draw catches 29 of 30 and 19 of 20 (sign-off ``mutants`` check,
run so_cov), and the bench covers 99.7 % of the lines and 97.9 % of the
branches (run so_cov). The draw is numbered over the RTL of its run, so
its survivors carry other numbers than those of the table below, which
answers the survivors of release 1.1's RTL (run whole4 left three of 30
and two of 20; commit 6b904ca, 28 of 30 and 19 of 20). Revision B's two
survivors belong to the table's own kinds:

* Survivor 4 (all modules) inverts one all-ones flag, that of bits
  [19:16], in the lookahead carry into bits [23:20] of the count-down of
  channel 0's read generator (``u_rec.u_rd0.left_high_less``, from the
  package's ``count_down``). The count-down takes the words-left count's
  bits [24:2], so the carry differs only where bits [17:2] of the count
  are 0, which a claim reaches with at least 2^18 = 262,144 words left:
  mutant 5's case below.
* Survivor 98 (control logic) holds the load condition of channel 0's
  DFI command registers at 1 for ``dfi_cs_n``, so that it loads in every
  cycle: mutant 99 below, proved equal by ``make proof``.

===== ============================================= ===========================
No.   Change                                        Answer
===== ============================================= ===========================
3     bit 13 of the readback's output word count    caught: run reset, the
      (``rb_words``) stuck at 0                     readback of 8,200 words
5     group carry into bits 22:20 of the words-left caught by no run within
      count of channel 0's read generator           the budget (below)
30    carry into bit 22 of the readback's           caught by no run within
      output-word count stuck at 0                  the budget (below)
99    ``dfi_cs_n`` of channel 0 loads in every      no legal use tells it
      cycle                                         apart; proved (below)
107   settle enable of the tWTR load value          caught: run workload
      inverted, channel 0
===== ============================================= ===========================

Mutant 3. The readback's word count ``pre + post`` is 0x2008 in the reset
run's last phase: a single record of one segment of 2^14 words, pre 16
and post 8,184. The count without bit 13 is 8, so the readback ends after
8 words. The phase checks 64 words and STATUS.rb_busy and rb_held, then
resets. Reading all 8,200 words would take about 780 us of simulated
time, twice the watchdog.

Mutant 107. The inverted enable holds the tWTR load value through the
settle window after a reset or a timing write, and loads it after. The
flag that tells whether a freshly loaded tWTR timer is already met loads
in the window from the held value. After a reset that value is 0, so the
flag says met: a RD can follow a WR in the next slot, 5 tCK after it
instead of CWL + 4 + tWTR = 13. A timing write hides it, since the held
value is then the previous setting's. The runs on the reset timings
show it; the DDR3 checker fails on tWTR.

Mutants 5 and 30. Both change a lookahead carry of a 25-bit count (the
count-down function of the block's package) that only high counts reach:

* Mutant 5 changes channel 0's words-left count only where the count
  before a claim is at least 2^18 = 262,144 words, with its bits [17:2]
  zero. The count is then wrong by 2^22 words, so channel 0's reads end
  at the wrong word, which shows at the ports at the earliest after
  262,144 reads. The readback then needs ``pre + post + 1`` of at least
  262,144, so a record of as many stored words.
* Mutant 30 changes the readback's output-word count only where the count
  before a pop is a non-zero multiple of 2^22 = 4,194,304 words. The count
  is then wrong by 2^22 words, which shows only at the end of the output.
  The readback then needs ``pre + post`` of at least 4,194,304.

One stored word takes one ``aclk`` cycle, so the records alone take
4.19 ms and 67.1 ms of simulated time; the reads take 7.86 ``mclk`` a
word, 24.7 ms for 262,144 words. Revision B's bench simulates about
500 us a second (the reset run: 203 us in 0.43 s), so mutant 5 needs
about a minute and mutant 30 about a quarter of an hour, against 40 s
for all twelve runs. The words-left counts
are internal, and no register shows them. These two stay survivors; the
bar of 26 of 30 allows for such counters.

Mutant 99. The DFI command registers load on a command and in the cycle
after it; the mutant loads ``dfi_cs_n`` in every cycle. Once the reset
has acted, ``dfi_cs_n`` is 1111 in every cycle where the registered
command flag is 0: the reset sets both, the cycle after a command loads
deselect, and the registers hold otherwise. In a cycle without a command
the encoder gives deselect on all phases. The mutant's extra loads
therefore load the value held, and no output differs. It differs only
from a state that no reset has set (all zeros, ``dfi_cs_n`` = 0000, as
the sign-off command's own proof starts), and the ports and registers
document (section 7) gives the outputs only in and after reset.

``make proof`` (tests/formal/sched_proof.py) proves it: a miter holds the
scheduler and a changed copy, every input free in every cycle, the reset
forced in the first cycle, and asserts that all outputs agree. The
changed copy loading ``dfi_cs_n`` in every cycle, and one loading all six
command registers in every cycle, are proved equal. Three controls must
end in a counterexample, and do: the same change without the first-cycle
reset, a bus that keeps its last command, and mutant 107's inverted
enable. An undecided proof, a tool error or a changed RTL text fails the
script. ``make test`` runs it.

14. Revision B
==============

Revision B is the RTL of release 1.1 with three changes. The following
table gives each with its reason; the design review document gives the
findings.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Test
   * - The write FIFOs' read-pointer synchronisers, read-pointer
       registers and full flags, and the event FIFO's release
       synchroniser, run on free ``aclk``; the event FIFO's full flag is
       combinational from that synchroniser (sections 2.2 and 8)
     - Finding E1-1 (high): after a record stopped with a write FIFO
       full in the ``aclk`` view, the next record dropped and counted
       up to three words, since the full flag held the view of the last
       gated edge
     - bench run ``startfull`` (a record start after a stop with a
       write FIFO full, and one after a stop with seven events stored
       and a trigger on the first word), which fails on release 1.1's
       RTL
   * - DROPS and REFUSED read 0 from a record start until the clear has
       crossed (ports and registers document, section 6.2)
     - ECO 1: a read around a record start could return a mix of the
       old and the new Gray code; ECO 1 made the change on release 1.1's
       layout, and revision B has it in the RTL
     - bench run ``counts``, which fails on release 1.1's RTL with the
       synchroniser model
   * - The register port is split: ``u_regport`` registers the request
       and the read data at the ``reg_*`` pins, and ``u_regs`` keeps the
       register file; an access takes one ``mclk`` cycle more (ports and
       registers document, section 3)
     - The register file stands beside the schedulers, 1,530 um from the
       pins. A read crossed the die in each of two cycles, within 5.04 ns
       each (floorplan document, section 10.1). Its first cycle was
       mclk's worst path at ss on release 1.1 (+0.472 ns) and ECO 1's
       (+0.055 ns)
     - every bench run through the register port; the bench checks the
       acknowledgement cycle

15. ECO 2
=========

ECO 2 is release 2.2: two changes made on release 2.1's routed layout
(r111) by metal alone, on the spare cells that revision B's layout holds
(floorplan document, section 9.6). The base layers, met4, met5 and the
vias to them stay as r111 has them. The ECO 2 document gives the patch,
its spare map and its sign-off.

The following table gives each change, its reason and its test.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason
     - Test
   * - A write to DRAM_T0, DRAM_T1, DRAM_T2 or DFI_T that acts while
       DFI_CTRL.sched_en = 1 is ignored, and sets STATUS.timing_ignored
       (bit 10) until the next write to DFI_CTRL (ports and registers
       document, section 6.2)
     - The schedulers' timers load from these registers. Through release
       2.1 a change with the scheduler on could break DRAM timing, and
       only the documents forbade it
     - bench run ``guard``, which fails on revision B's RTL
   * - ID[7:0] reads 0x21: design revision 2, metal revision 1
       (ports and registers document, section 6.3)
     - Releases 1.0 to 2.1 all read 0x414D4301, although revision B
       changed the acknowledgement and the count reads
     - bench runs ``registers`` and ``guard``

The flag is one register of the register file (``u_regs.timing_ignored``)
on ``mclk``, reset by the ``mclk`` domain's reset. It is set at the edge
at which an ignored write acts, and cleared at the edge at which a
DFI_CTRL write acts. Each access acts on one address, so no edge both
sets and clears it. The scheduler's test of ``sched_en`` uses the
register's value before that edge, which a DFI_CTRL write in the
previous access has already changed: at the port's fastest rate the
timing write after a DFI_CTRL write that sets ``sched_en`` is ignored,
and the one after a write that clears it is taken. The flag's register
is a scan flop on an ``mclk`` chain, so a scan shift passes through it
like any other register of the domain.

The ignored write leaves ``cfg_t_chg`` at 0, so the schedulers neither
reload their timers nor start the settle window that follows a timing
write, in which the timer load values are computed again from the registers.

ECO 2's bench is the bench of section 13.1 with a patch. The expected
ID and STATUS bit 10 follow the change, the bench's copy of the timing
registers ignores a timing write with ``sched_en`` = 1, and every STATUS
read is checked against the flag. ``+test=`` takes a comma-separated
list of runs, each after its own reset and with its own watchdog budget,
so that the ECO's twelve runs carry ``registers,guard`` in place of
``registers``. The run ``guard`` works the cases of this section through
the register port: a write to each timing register with the scheduler on
and off, the write in the access right after a DFI_CTRL write that sets
or clears ``sched_en``, the flag's set and clear in consecutive
accesses, a reset with ``aclk`` and ``dclk`` stopped and the flag set,
with reads from the first cycle after it, and timing writes with the
scheduler on during a record's traffic, which the DDR3 checker holds to
the old timings. Unlike the other runs, it writes timings with the
scheduler on. It fails on revision B's RTL and passes on the patched RTL,
with and without the synchroniser model (ECO 2 document, section 4).

16. Revision C
==============

Revision C is release 3.0. It takes ECO 2's change (section 15) into the
RTL and the bench, and mends four faults of release 2.2 (design review
document, C-1 to C-4). The layout is laid out anew from the RTL.

The following table gives each mend, the unit that carries it and its
test; each test fails on release 2.2's RTL (section 13.1).

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Mend
     - Unit and change
     - Test
   * - A granted readback ends whatever events leave the FIFO after the
       grant (section 6.1)
     - ``amc_recmgr``: the state that waits for the events visible at
       the grant counts a release down only while its count is not 0
     - bench run ``hold,readback_end``
   * - A direct command waits for write data, write recovery, precharge
       and tRFC of its channel as well as for its runs (ports and
       registers document, section 6.2)
     - ``amc_sched``: the command fires only while the bank and refresh
       timers are clear (registered twice) and the data path is idle
       (registered once); ``amc_dfi`` sends its busy to the scheduler
     - bench run ``registers,guard,dcmd``; scheduler unit bench
   * - STATUS.stopped stays 0 until a read run's data have returned
       (section 5.7)
     - ``amc_dfi``: busy counts the cycle of a RD on the DFI
     - bench run ``restart,stopped_reads``
   * - The stop acknowledgement never overtakes the last write pointer
       (section 8)
     - ``amc_ingress``: the acknowledgement rises at the fourth idle
       ``aclk`` edge, one edge later than before
     - bench run ``startfull,lastword``; ``make bench-meta`` with the
       pointer 6, 10 and 12 ns late

The ECO 2 patches of the RTL and of the bench are now part of ``rtl/``
and ``tb/``; ECO 2's scripts stay in the tree for release 2.2 and run at
its own commit.
