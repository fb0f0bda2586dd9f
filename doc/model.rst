.. ==========================================================================
.. model.rst : reference model, case files and protocol models
.. ==========================================================================

==========================================
Valerian-AMC reference and protocol models
==========================================

1. Reference model
==================

``model/amc_model.py`` computes what a record leaves in DRAM and what a
readback returns. It is written from the block specification (sections 5
and 6), uses the Python 3.11 standard library only, and never looks at the
RTL. The testbench takes its expected segment tables and readback bytes
from it.

1.1 Inputs
----------

The model takes the settings copied at the record start and the stored
word stream, as listed in the following table.

================== ==========================================================
Input              Meaning
================== ==========================================================
``segments``       S, 1 to 256
``log2_size``      k, 5 to 24, with S x 2^k at most 2^24 words
``pre``, ``post``  REC_PRE and REC_POST; post >= 1, pre + post + 1 <= 2^k
word count         W stored words, indices 0 to W - 1 (no drops)
triggers           (word index, trigger byte) of every ``trig_strobe``
holds              optional (answer word, segment, release word)
full words         optional words on which the event FIFO has no room
================== ==========================================================

Settings outside the supported range raise ``ValueError``. Byte ``t`` of
stored word ``w`` is ``((w * 32 + t) * 0x9E3779B1 mod 2^32) >> 24``, the
pattern that the testbench drives.

1.2 Rules
---------

* Each stored word gets ``c * 2^k + (q mod 2^k)``; at a segment end ``c``
  steps modulo S and ``q`` is rounded up to a multiple of 4 (a ``q``
  already on a multiple of 4 is kept).
* A strobe is ignored before the pre-fill and after the segment's first
  accepted trigger. It is refused and counted when the event FIFO is full
  or when its segment end would enter the held segment.
* The segment ends after word ``T + post``. Its event writes entry ``n`` as
  ``1 << 31 | o << 24 | A`` and then writes entry ``(n + 1) mod S`` as 0.
  The table starts cleared; a segment still counting ``post`` at the stop
  stays invalid.
* A hold is refused for the segment being written, and for the next
  segment once a trigger is accepted. The answer is taken before the
  strobe of the word on which it is given. That strobe is refused and
  counted when its segment end would enter the requested segment, also
  when the hold is refused (possible only with S = 1).
* DRAM is kept per channel and address (bytes 0 to 15 on channel 0, 16 to
  31 on channel 1), so circular overwrite is real.
* A readback of segment ``n`` reads ``pre + post + 1`` words from
  ``B + ((A mod 2^k) - pre + j) mod 2^k`` and returns ``pre + post`` output
  words; output word ``i`` is bytes ``o`` to 31 of stored word ``i`` and
  bytes 0 to ``o - 1`` of stored word ``i + 1``. An invalid entry returns
  no words (the request is refused).

1.3 Unit tests
--------------

``model/test_amc_model.py`` holds 33 pytest checks; all 33 pass (run of
section 4). Each expected figure is worked out by hand in the test from
the specification. They cover the address rule with and without rounding,
circular pre-fill, triggers ignored before the pre-fill and after the
first trigger, refusals by a full event FIFO and by a hold, the hold
answer rules, a strobe on the word where a hold is answered (S = 4 and
S = 1), the table entry layout, segment wrap and overwrite,
invalidation of the next entry, the single-segment record, a stop inside
the post count, the byte rotation for ``o`` = 0, 1 and 31, the last output
word taking word ``T + post``, a readback that wraps inside its segment,
rejected settings, and the case file layout.

A copy of the model without the rounding of ``q`` failed 5 of the tests,
a copy that wrote the two table entries in the other order failed 2, and
a copy that applied the strobe of the answer word before the answer
failed 2.

2. Case files
=============

``model/gen_cases.py`` writes ``tests/cases/model_a.hex`` to
``model_d.hex`` for the testbench (``$readmemh``). The first line is a
comment; every other line is one 32-bit word in hexadecimal. The layout is
given in the following table.

=================== ========================================================
Words               Content
=================== ========================================================
1                   0x414D4331
5                   S - 1, k, pre, post, W
1 + 2 NT            NT, then NT pairs (word index, trigger byte)
256                 segment table after the stop
1                   NR
per readback        segment, M, then M x 8 words (output word ``i`` as
                    eight words, word ``j`` = bytes 4j to 4j + 3, byte 4j
                    in bits [7:0]); M = 0 for a refused request
1                   0x454E4421
=================== ========================================================

The cases use no holds and keep ``pre + post`` at 7 or more, so no
trigger is refused (block specification, section 5.4). They are listed in
the following table.

======== === === ==== ==== ==== ===================== ========================
Case     S   k   pre  post W    Readbacks             What it covers
======== === === ==== ==== ==== ===================== ========================
model_a  1   5   4    4    70   0, 5 (both refused)   one segment, circular
                                                      pre-fill, stop in post
model_b  4   5   3    5    113  0, 2, 3, 1 (refused)  wrap, overwrite, read
                                                      wrap, stop in post
model_c  8   6   10   7    346  0, 1, 2, 4, 7, 3      two passes, pre-fill
                                (3 refused)           over 2^k, invalidation
model_d  8   7   20   12   520  1, 3, 0, 5, 6         pre-fill over 2^k,
                                (5, 6 refused)        unwritten segment
======== === === ==== ==== ==== ===================== ========================

Trigger bytes 0, 1, 17 and 31 appear in valid readbacks. The files are
regenerated by ``make -C model cases``; ``make -C model cases-check`` and a
unit test fail when a file differs from the model.

3. Protocol models
==================

Two Murphi models check the ordering rules across the ``aclk``/``mclk``
crossing with the rumur model checker. Each is a model of messages: a
pointer, level or handshake change is published by its source and seen
through a two-stage synchroniser whose first stage may resolve a change one
destination edge late. Between two ``aclk`` edges fall one or two ``mclk``
edges (16.0 ns against 12.0 ns). The verifier is compiled with ``-O2
-mcx16`` and idle fields (read FIFO entries, freed events, synchroniser
history) are undefined so that equal protocol states are one state.

3.1 Write and event FIFOs
-------------------------

``model/murphi/amc_events.m`` holds the ingress, both write FIFOs, the
event FIFO, two channels that claim runs and apply events on their own,
the run level, the stop acknowledgement and the ``mdp_en`` register. Every
stored word carries its record, index, segment and position, so each
claim checks:

* data: the word is the channel's next word of the current record,
* ownership: it lies in the run's segment at the run's next position,
* order: its segment end is claimed only with its event visible, and no
  event is passed,
* no FIFO entry is overwritten before both channels have read it,
* STATUS.stopped implies that every word and event has drained,
* from every state the block can drain and stop (liveness).

The sizes, chosen so that requests collide, are given in the following
table.

==================== ======= ===============================================
Item                 Size    Reason
==================== ======= ===============================================
write FIFO           2 words full FIFO and drops are reached
event FIFO           1 event full FIFO and trigger refusals are reached
segments             2       wrap to segment 0 within one record
bank run             2 words run cut at a segment end is reached
words a record       5       two segment ends and a wrap
records              2       restart after a stop
pre, post            0, 1    shortest segment
==================== ======= ===============================================

The check explored 330,965 states in 32 s on two threads (run of
section 4).

It leaves out the DRAM, the scheduler's timing and the stale-offer cycle
(a claim takes its words in one step), the readback, drops counted in
DROPS, and the segment-table clear (a record start follows a stopped state
directly). Pointers are abstract values modulo twice the depth; the Gray
code is modelled only by its effect, a sample that is the value before or
after the latest change. A model with a 4-word FIFO and 2 events did not
finish its liveness check within 5 minutes and is not run.

3.2 Hold handshake
------------------

``model/murphi/amc_hold.m`` holds the four-phase hold handshake, the hold
answer rules, the trigger rule while a segment is held, and segment events
that reach the segment table some ``mclk`` edges after the ingress ends the
segment. A readback asks only for a segment whose entry is valid, waits for
the answers to fall before the next request, and a record starts only with
no readback running. It checks that no word is stored into a segment while
it is read back, that grant and refusal are never both 1, and that every
request ends. With 3 segments and 2 pending events it explored 15,866
states in under 1 s (run of section 4). It leaves out the words'
addresses, the pre-fill and post counts beyond post = 1, and the stop
acknowledgement, which the first model checks.

3.3 Decisions and findings
--------------------------

Two rules of the block specification (section 6.3) close races across the
crossing, and each is a constant in its model. With the constant at 0
(the rule left out) the model finds the counterexample below, and
``make -C model counterexamples`` confirms that both are still found.

* ``START_HANDSHAKE``. After a record start, STATUS.stopped and ``mdp_en``
  may trust a ``stop_ack`` left from the previous record. If CTRL.run is
  written 0 within about three ``mclk`` cycles of the record start, the
  record manager sees run = 0, the old ``stop_ack`` = 1 and empty FIFOs:
  STATUS.stopped reads 1 and ``u_cg_mdp`` closes while the ingress starts
  the record and stores word 0. The model's rule: from a record start the
  record manager keeps ``acq_run`` at 1 and ignores ``stop_ack`` until it
  has seen ``stop_ack`` = 0.
* ``SAME_EDGE_RULE``. A trigger can arrive at the ``aclk`` edge at which
  the ingress first sees a hold request. If only a granted hold blocks
  triggers, the hold of segment ``c + 1`` is granted and the trigger in
  segment ``c`` is accepted at that edge, and ``post`` words later the
  ingress writes into the segment under readback. The model's rule (and
  the reference model's): from that edge on, a trigger whose segment end
  would enter the requested segment is refused. The answer is taken from
  the state before the edge, so the hold is granted and the trigger is
  refused.

4. Running
==========

``make -C model all`` runs the unit tests, the case check, both protocol
models (each must print "No error found" within 300 s) and the
counterexample check. It needs pytest, the Debian package rumur and a C
compiler, and writes its files to ``build/model/``. The model checker
runs on four threads unless ``THREADS`` names another count.

The figures of sections 1.3 and 3 come from one run of
``make -C model all THREADS=2`` at commit 1033115 on 22 December 2026,
with rumur 2025.02.02 from Debian. Every step passed, both counterexamples
were found, and the whole target took 42 s.
