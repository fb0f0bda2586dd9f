.. ==========================================================================
.. interface.rst : ports and registers as seen from outside
.. ==========================================================================

==========================================
Valerian-AMC ports and registers
==========================================

1. Ports
========

Phase ``p`` (0 to 3) of a DFI vector is bit field ``[p*W +: W]``; phase 0 is
the earliest DRAM clock of the ``mclk`` cycle. The following table lists
every port.

================== === ===== ===== ============================================
Port               Dir Width Clock Function
================== === ===== ===== ============================================
aclk               in  1     clock sample clock, 62.5 MHz
samp_data          in  256   aclk  sample word; byte i is sample i, byte 0
                                   oldest
samp_valid         in  1     aclk  samp_data holds a word
trig_strobe        in  1     aclk  the word of this cycle holds the trigger
trig_offset        in  5     aclk  byte of the trigger sample in that word
mclk               in  1     clock memory clock, 83.33 MHz
dfiN_address       out 56    mclk  4 phases x 14 bits (A13:A0)
dfiN_bank          out 12    mclk  4 phases x 3 bits
dfiN_ras_n         out 4     mclk  one bit a phase
dfiN_cas_n         out 4     mclk  one bit a phase
dfiN_we_n          out 4     mclk  one bit a phase
dfiN_cs_n          out 4     mclk  one bit a phase
dfiN_cke           out 4     mclk  one bit a phase
dfiN_odt           out 4     mclk  one bit a phase
dfiN_reset_n       out 4     mclk  one bit a phase
dfiN_wrdata_en     out 4     mclk  one bit a phase
dfiN_wrdata        out 128   mclk  4 phases x 32 bits (two 16-bit beats)
dfiN_wrdata_mask   out 16    mclk  4 phases x 4 bits, 1 = byte masked
dfiN_rddata_en     out 4     mclk  one bit a phase
dfiN_rddata        in  128   mclk  4 phases x 32 bits
dfiN_rddata_valid  in  4     mclk  one bit a phase
dfiN_init_start    out 1     mclk  DFI initialisation request
dfiN_init_complete in  1     mclk  DFI initialisation done
dclk               in  1     clock display clock, 50 MHz
rb_data            out 64    dclk  readback beat
rb_valid           out 1     dclk  rb_data holds a beat
rb_ready           in  1     dclk  the display takes the beat
reg_req            in  1     mclk  register request
reg_we             in  1     mclk  1 = write
reg_addr           in  8     mclk  byte address, multiple of 4
reg_wdata          in  32    mclk  write data
reg_rdata          out 32    mclk  read data, valid with reg_ack
reg_ack            out 1     mclk  one-cycle acknowledgement
rst_n              in  1     async reset, active low
scan_en            in  1     none  scan shift enable
test_mode          in  1     none  test mode (reset bypass)
scan_in            in  8     chain chain inputs, each on its chain's clock
scan_out           out 8     chain chain outputs, each on its chain's clock
================== === ===== ===== ============================================

N is 0 or 1. The scan outputs are 0 in the RTL; scan insertion stitches
them. Chains 0 and 1 shift on ``aclk``, chains 2 to 6 on ``mclk`` and
chain 7 on ``dclk`` (block specification, section 9).

2. Sample port
==============

A word is taken at each rising ``aclk`` edge where ``samp_valid`` = 1 and a
record is running. A record takes the words sampled from the fourth
``aclk`` edge after the ``mclk`` edge at which it starts (one edge before
STATUS.stopped falls), or from the fifth where the run level's
synchroniser resolves late, until its stop (block specification, section
5.7). Word bytes 0 to 15 (``samp_data[127:0]``) go to channel 0
and bytes 16 to 31 to channel 1. ``trig_strobe`` counts only with
``samp_valid`` = 1; it marks byte ``trig_offset`` of that word as the trigger
sample. The trigger rules are in the block specification, section 5.3.

A word that cannot be stored because either write FIFO is full is dropped
whole from both channels and counted in DROPS. The record then continues
with the next stored word: a dropped word takes no address.

A write FIFO is full at an ``aclk`` edge when its stored words, less the
words that ``mclk`` has read from it, leave at most one entry free. A
read counts from the ``mclk`` edge that advances the FIFO's read
pointer: a read at least five ``aclk`` edges before the edge is counted,
one within the last four is not, and one between may be either, since
the pointer crosses through a synchroniser. The event FIFO counts a
released event in the same way, within three ``aclk`` edges. Both follow
the reads and releases while no record runs, and a record starts only
once ``mclk`` has emptied both write FIFOs and released every event. No
word of a record is therefore dropped at its start, and no trigger
refused for want of event room, whatever state
the previous record stopped in (a write FIFO or the event FIFO full among
them); a word is dropped only where a FIFO is full in fact at that edge.
Release 1.1 held the FIFOs' view of the reads while no record ran, and so
dropped and counted up to three words at the start of a record that
followed one stopped with a FIFO full.

3. Register port
================

A request is taken at a rising ``mclk`` edge where ``reg_req`` = 1, no
request was taken at the edge before, and ``reg_ack`` = 0. ``reg_ack`` is 1
for exactly the second cycle after the edge that took the request (the
cycle that begins one edge after it); for a read ``reg_rdata`` is valid in
that cycle and 0 otherwise. The write acts, and the read value is taken
from the registers, at the edge at which ``reg_ack`` rises. The master
holds ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata`` until it sees
``reg_ack`` and may present the next request in the cycle after. A request
is therefore served every three cycles at most. Every address is
acknowledged: reserved addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

The following table gives the cycles of one access, counted from the
edge that takes the request.

======= ========================== ===========================================
Edge    Release 1.1                Revision B
======= ========================== ===========================================
0       request taken; write acts; request taken into the port registers
        read value taken; reg_ack
        rises
1       reg_ack falls              write acts; read value taken; reg_ack rises
2       next request may be taken  reg_ack falls
3                                  next request may be taken
======= ========================== ===========================================

The extra cycle lets the port registers stand at the ``reg_*`` pins and
the register file beside the schedulers that use its fields (block
specification, section 14).

4. Readback port
================

``rb_valid`` and ``rb_data`` come from registers. A beat is transferred at a
rising ``dclk`` edge where ``rb_valid`` = 1 and ``rb_ready`` = 1. While
``rb_valid`` = 1 and ``rb_ready`` = 0, ``rb_data`` holds. Beat ``b`` (0 to 3)
of an output word carries its bytes ``8b`` to ``8b+7`` (byte ``8b`` in
``rb_data[7:0]``).

5. DFI ports
============

The command bus carries at most one command a phase. Within an ``mclk``
cycle (a slot) the commands use fixed phases, as the following table
gives.

========== ======= =========================================
Command    Phase   Encoding cs_n ras_n cas_n we_n
========== ======= =========================================
WR, WRA    0       0 1 0 0 (A10 = 1 for WRA)
RD, RDA    1       0 1 0 1 (A10 = 1 for RDA)
REF        2       0 0 0 1
ACT        3       0 0 1 1
direct     0       as written in DCMD
deselect   any     1 1 1 1
========== ======= =========================================

The following table maps a 24-bit word address ``a`` onto the DRAM
pins; one word is one BL8 burst of 128 bits.

======== ======================= =========================================
Field    Bits of a               DRAM pins
======== ======================= =========================================
bank     a[4:2]                  BA2:BA0
column   {a[9:5], a[1:0], 3'b0}  A9:A0 of WR and RD; A12 = 1, A10 = AP
row      a[23:10]                A13:A0 of ACT
======== ======================= =========================================

Write data: for a WR at DRAM clock ``c`` (``c`` = 4 x slot + phase),
``wrdata_en`` is 1 on the four phases ``c + tphy_wrlat`` to
``c + tphy_wrlat + 3``, and those phases carry the word's 32-bit chunks 0 to
3 in order (chunk ``j`` is ``word[32j +: 32]``). ``wrdata_mask`` is 0.
``tphy_wrlat`` is 4 to 16, so write data leaves within 4 ``mclk`` of its
command; ``trddata_en`` is 3 to 31. Values outside these ranges act as the
nearest end of the range.

Read data: for a RD at ``c``, ``rddata_en`` is 1 on phases
``c + trddata_en`` to ``c + trddata_en + 3``. The PHY returns the bursts in
command order on the phases where ``rddata_valid`` = 1, 32 bits a phase,
chunk 0 first. The PHY returns a chunk no earlier than the ``mclk`` cycle
after its ``rddata_en`` phase and at most ``tphy_rdlat`` DRAM clocks after
it. Valid phases need not be contiguous.

``cke``, ``reset_n`` and ``init_start`` follow the DFI_CTRL register on all
phases. ``odt`` is 1 on all phases of every slot from a write run's first WR
to two slots after its last WR, when DFI_CTRL.odt_en = 1.

6. Registers
============

6.1 Map
-------

The following table lists every register; addresses not listed are
reserved. Timing fields are in DRAM clocks (tCK = 3 ns) and reset to the
DDR3-800 set at tCK 3 ns.

====== ============ ==== =====================================================
Addr   Name         Acc  Fields (reset)
====== ============ ==== =====================================================
0x00   ID           RO   [31:8] 0x414D43, [7:4] design revision,
                         [3:0] metal revision (section 6.3)
0x04   CTRL         RW   [0] run (0), [1] single (0)
0x08   STATUS       RO   [0] stopped, [1] running, [2] clearing, [3] rb_busy,
                         [4] rb_held, [5] rb_refused, [6] rb_uncaptured,
                         [7] init_complete of channel 0,
                         [8] init_complete of channel 1, [9] dcmd_busy,
                         [10] timing_ignored (release 2.2 on; section 6.2)
0x0C   REC_GEOM     RW   [7:0] segments - 1 (0), [12:8] segment log2 k (10)
0x10   REC_PRE      RW   [23:0] pre-trigger words (16)
0x14   REC_POST     RW   [23:0] post-trigger words, trigger word included (16)
0x18   RB_CTRL      RW   [7:0] segment; write with [8] = 1 starts a readback
0x1C   DROPS        RO   [15:0] words dropped in the current record
0x20   REFUSED      RO   [15:0] triggers refused in the current record
0x24   LAST_SEG     RO   [7:0] last completed segment, [8] any completed
0x30   DRAM_T0      RW   [3:0] CL (5), [7:4] CWL (5), [11:8] tRCD (5),
                         [15:12] tRP (5), [21:16] tRAS (13), [29:24] tRC (18)
0x34   DRAM_T1      RW   [4:0] tWR (5), [10:8] tWTR (4), [14:12] tRTP (4),
                         [18:16] tRRD (4), [29:24] tFAW (17)
0x38   DRAM_T2      RW   [8:0] tRFC (54), [31:16] tREFI (2600)
0x3C   DFI_T        RW   [4:0] tphy_wrlat (8), [12:8] trddata_en (8),
                         [20:16] tphy_rdlat (24)
0x40   DFI_CTRL     RW   [0] reset_n (0), [1] cke (0), [2] init_start (0),
                         [3] sched_en (0), [4] odt_en (0)
0x44   DCMD         WO   [13:0] address, [18:16] bank,
                         [23:20] {cs_n, ras_n, cas_n, we_n}, [24] channel 0,
                         [25] channel 1
====== ============ ==== =====================================================

Reading a WO register returns 0. RB_CTRL reads back the last segment
written, with bit 8 = 0.

STATUS.running is 1 from the edge at which the record manager sees the
ingress acknowledge the record start (block specification, section 6.3).
It falls two edges after a stop acts (section 5.7 of that document), or
one edge after LAST_SEG shows the last segment of a single record. It is
never 1 together with STATUS.stopped.

6.2 Rules where requests meet
-----------------------------

* REC_GEOM, REC_PRE and REC_POST are copied when a record starts; writes
  during a record act at the next record. A readback uses the settings
  copied at the start of the record that wrote the segment.
* DRAM_T0 to DFI_T act at once, and from release 2.2 only while
  DFI_CTRL.sched_en = 0. A write to one of them that acts (section 3)
  while sched_en = 1, as the register holds it before that edge, is
  ignored: no field changes and the schedulers' timers do not reload.
  The same edge sets STATUS.timing_ignored. The edge at which a write to
  DFI_CTRL acts clears it, whatever value is written, and the reset of
  the ``mclk`` domain clears it (section 7). A read of STATUS returns the
  flag as it stands at the edge at which its read value is taken, so a
  read in the access right after an ignored write returns 1. An
  ignored write to DFI_T also sets the flag, although DFI_T reloads no
  timer. No other access sets it: not a DCMD write ignored with
  sched_en = 1, nor a write to a read-only or reserved address. The rule
  tests sched_en alone: a write taken after sched_en falls acts at once,
  also on commands and data of a run still in flight. Releases 1.0 to
  2.1 take every such write, and with sched_en = 1 a change can break
  DRAM timing there.
* No command, data transfer or tRFC of the scheduler is left ``N``
  ``mclk`` cycles after the edge at which the DFI_CTRL write that clears
  sched_en acts, with the fields in DRAM clocks (tphy_wrlat and
  trddata_en as they act, section 5)::

    W = max(tRC, tRAS + tRP, CWL + 4 + tWR + tRP, tRTP + tRP,
            CWL + 4 + tWTR, CL + 6 - CWL, tRRD, tFAW)
    N = ceil((48 + max(tRFC, W) + W + 2 tRCD
              + max(W, tphy_wrlat + 4, trddata_en + tphy_rdlat + 4)) / 4)

  ``N`` is 42 at the reset values. A timing write that acts before then
  is not supported.
* At the register port's fastest rate (one access every three cycles), a
  DFI_CTRL write that sets sched_en to 1 and a timing write in the next
  access: the timing write acts with sched_en = 1, so it is ignored and
  timing_ignored reads 1. A DFI_CTRL write that sets sched_en to 0 and a
  timing write in the next access: the timing write is taken and
  timing_ignored reads 0. Where the flag's clear and a new set fall in
  consecutive accesses, the later access decides: a DFI_CTRL write then
  an ignored timing write leaves the flag at 1, and an ignored timing
  write then a DFI_CTRL write leaves it at 0. No access can both set and
  clear the flag, since each acts on one address.
* DCMD issues one command on each selected channel at phase 0, only
  while DFI_CTRL.sched_en = 0. With sched_en = 1 it is ignored. Runs that
  the scheduler decided before sched_en fell still issue their commands
  and data first. With slots numbered by the edge that begins them, a
  channel's command goes out in the first slot ``n`` that meets all of
  the following rules, each selected channel in its own slot:

  - ``n`` >= ``e`` + 2, where ``e`` is the edge at which the DCMD write
    acts;
  - ``n`` >= ``x`` + 1, where ``x`` is the slot of the channel's last
    run or refresh command before it;
  - ``n`` >= ``s`` + 6, where ``s`` is the slot of the channel's last WR;
  - ``n`` >= ``w`` + 3, where ``w`` is the cycle of the channel's last
    ``wrdata_en`` phase;
  - ``n`` >= ``r`` + 4, where ``r`` is the cycle of the channel's last
    ``rddata_valid`` phase, and every RD of the channel has had its
    data returned;
  - at phase 0 of slot ``n`` every bank has met tRP after the
    auto-precharge of its last WRA or RDA (from CWL + 4 + tWR after a
    WRA, from tRTP after a RDA), and tRC and tRAS + tRP after its last
    ACT, and tRFC has passed since the channel's last REF.

  On an idle channel the command goes out in slot ``e`` + 2. The rule on
  ``s`` holds whatever tphy_wrlat is, because the data path counts a
  write word as in flight in the cycle of its WR and the three cycles
  after it.

  The rules count the commands of runs and refreshes alone: a direct
  command is not timed against an earlier direct command, and JEDEC's
  waits after one (tMRD, tMOD, tZQinit, and tRFC after a REF) are
  software's (integration notes, section 7.3). The rules hold for the
  timing sets that the block supports (integration notes, section 7.2).
  Outside them, with tRTP + tRP <= 3, a channel whose last run is a read
  run of one column can take the command in the slot after that run's RD,
  before its data have returned.

  STATUS.dcmd_busy is 1 from the edge after the one at which the write
  acts until the edge that begins the slot of the last selected channel's
  command. A DCMD write that acts while dcmd_busy = 1 is ignored. A DCMD
  write in the access after a DFI_CTRL write that clears sched_en is taken
  and waits as above. At the register port's fastest rate (one access
  every three cycles) a second DCMD write to idle channels acts after the
  first command is issued and is therefore accepted, and a STATUS read in
  its place returns dcmd_busy = 0. Release 1.1, one cycle faster, ignored
  the second write.
* Writing CTRL.run = 1 while the block is not stopped, or while a readback
  or the segment-table clear runs, is remembered: the record starts once
  all three have ended. Writing run = 0 before the record starts cancels it.
* Writing RB_CTRL with start = 1 while rb_busy = 1, while clearing = 1, or
  while a record start is waiting is refused (rb_refused = 1,
  rb_uncaptured = 0) and the running readback goes on.
* DROPS and REFUSED count in the ``aclk`` domain and cross as Gray codes.
  They clear when a record starts and saturate at 0xFFFF. A read returns a
  value that the count held at most five ``mclk`` cycles before the edge
  at which its read value is taken (section 3)
  (one ``aclk`` edge to the Gray register, the crossing and two
  synchroniser stages), and never a mix of two values.
* At a record start the reads of DROPS and REFUSED turn to the new record
  at the same edge as STATUS.stopped falls. From then until the clear has
  crossed they return 0, which is the new record's count. Around a record
  start a read returns either the previous record's final count or the new
  record's count, and once it has returned the new count it never returns
  the old one again. With no readback running, a read taken after a read
  of STATUS that returned stopped = 0 (following one that returned
  stopped = 1) returns the new record's count; so does any read taken
  after STATUS has been read with running = 1. Note that a readback's read
  runs also hold stopped at 0 while no record runs, until their read data
  have returned: a channel counts a read from the cycle in which its RD
  is on the DFI.
* Release 1.1 cleared the reading with the count itself: the clear could
  change many bits of the Gray code at once, and a read in the four
  ``mclk`` cycles after STATUS.running rose could return a mix of the old
  and the new code.
* LAST_SEG clears when a record starts.
* STATUS.rb_refused and rb_uncaptured are updated by each readback start
  request and hold until the next one.

6.3 Identification
------------------

ID[31:8] reads 0x414D43 ("AMC" in ASCII). From release 2.2, ID[7:4]
gives the design revision of the RTL (2 for revision B, 3 for revision
C) and ID[3:0] the metal revision on that design's layout (0 for the
design's own layout, 1 for ECO 2). Releases 1.0 to 2.1 read 0x01 in
ID[7:0], which follows neither field, so software tells them apart only
from release 2.2 on. The following table gives the value that each
release reads.

======= ============================= ==========
Release Layout                        ID
======= ============================= ==========
1.0     revision A, layout r76        0x414D4301
1.1     revision A, layout r97        0x414D4301
1.2     ECO 1 on r97                  0x414D4301
2.0     revision B, layout r100       0x414D4301
2.1     revision B, layout r111       0x414D4301
2.2     ECO 2 on r111                 0x414D4321
3.0     revision C, layout r114       0x414D4330
======= ============================= ==========

7. Reset
========

``rst_n`` is asynchronous and active low, and is the only reset input. It
reaches all three clock domains at once; each domain leaves reset two of
its own clock edges after ``rst_n`` rises, and a domain whose clock is
stopped stays in reset until its clock runs. With ``test_mode`` = 1 the
reset goes straight to every register.

The following table gives what is seen at the ports while a domain is in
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

The ``mclk`` domain's reset clears STATUS.timing_ignored (release 2.2 on),
together with DFI_CTRL and the timing registers, which take their reset
values. With ``aclk`` and ``dclk`` stopped through a reset, the reset
acts on the ``mclk`` domain alone in this sense: only ``mclk`` leaves
reset, two of its edges after ``rst_n`` rises, and the other domains stay
in reset until their clocks run.

A request presented in the first cycle after a domain leaves reset is
served: a register access is acknowledged, and a readback beat is offered
once data exist. Where a record has started while the ``aclk`` domain was
in reset, the sample port takes the words sampled from the fourth
``aclk`` edge after the edge at which that domain leaves reset (the
sixth after ``rst_n`` rises). After reset
the segment table is cleared (256 ``mclk`` cycles, STATUS.clearing = 1)
before a record or a readback can start.
