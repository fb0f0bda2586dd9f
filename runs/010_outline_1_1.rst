.. ==========================================================================
.. 010_outline_1_1.rst : outline 1.1 at about 3:2, floorplan and clocks
.. ==========================================================================

==============================================
Outline 1.1: floorplan, clock plan and closure
==============================================

1. Starting point
=================

Release 1.0 (layout r76) passes sign-off at 1.38 : 1 and 44.2 %. Outline
1.1 keeps the frozen netlist and the 3 x 3 SRAM field and moves the
readback into an east strip (floorplan document, section 9). Every run
below starts from the synthesised netlist of the frozen RTL; runs r79 to
r81, r85 and r89 restart from an earlier run's placed database, the rest
from the floorplan. Figures are the flow's own: the placement-stage
slack at ss on placement estimates, the global-route overflow as the
router prints it (tracks over the capacity less its reserve, and gcell
edges short of real tracks), and the clock report
(``scripts/clock_report.tcl``) at ss on the extracted parasitics after
stage 11 or 12.

2. Floorplan attempts
=====================

The following table gives the runs that changed the floorplan and what
placement and global route showed.

======= ================================================ ========= ============= ==================================
Run     Change                                           Placed    Global route  Finding
                                                         mclk (ns) overflow
======= ================================================ ========= ============= ==================================
r77     east strip with the readback, no unit region     -0.365    1,483 / 0     channel 0's SRAM read lanes
                                                                                 (27,900 um2 of its DFI path) in
                                                                                 the west strip beside its SRAMs;
                                                                                 1,272 of the tracks over there,
                                                                                 vertical
r78     r77 with each DFI path held in its half of the   +0.025    7,183 / 610   both schedulers pushed into the
        south band                                                               west strip; dropped
r82     r77 with both write FIFOs' logic held in the     -1.010    6 / 0         the register port's read path
        west strip (0.45 to 0.75 of its height)                                  1,530 um from the reg_* pins
                                                                                 (recovered by the repair: +0.18
                                                                                 after routing)
r83     r82 with the registers held at the strip's       +0.702    4,065 / 482   the registers' outputs run down
        north end                                                                the strip to the schedulers
r86     r84 with the record manager held in the lower    -1.244    not run       channel 1's scheduler spread
        west strip                                                               along the band (refresh counter
                                                                                 path through a 0.24 pF wire)
r87     registers at 0.30 to 0.50, write FIFOs at 0.50   +0.395    1,781 / 0     three trunk driver levels; mclk
        to 0.70 of the strip                                                     3.80 ns and aclk 3.52 ns of
                                                                                 insertion (r89)
r88     r87 with the ingress held at 0.70 to 1.00        +0.709    failed        the clock stage's own global
                                                                                 route (201 % near (207, 731) um)
r91     r82's regions, 599 rows (38.56 um north margin)  -2.266    217 / 0       every clock target met but one
                                                                                 SRAM pin at ff; setup +0.001 ns
                                                                                 on scan_out[2]
r92     r91 with chains ending near their scan output    -2.303    269 / 0       the segment table's clk0 buffer
                                                                                 off its north face: 1.59 ns of
                                                                                 slew, and bound to fast sizes,
                                                                                 0.78 ns early
r93     a strip of two rows north of the field, 598      -1.263    72 / 0        chosen (the release's placement)
        rows
======= ================================================ ========= ============= ==================================

Every run that reached detailed routing routed without a violation. The
die is 2,539.20 x 1,653.76 um (600 rows, 45.6 % at the floorplan) up to
r83, 2,539.20 x 1,651.04 um (599 rows, 45.7 %) from r84 to r92, and
2,539.20 x 1,648.32 um (598 rows and the north strip, 45.1 %) from r93
on. The placed mclk slack misses the placement target of -0.60 ns from
r82 on: the register port's read path from the ``reg_*`` pins to the
registers beside the schedulers, which the repair after the tree meets.

3. Clock plan
=============

The following table gives the runs that changed the clock plan, with the
clock report at ss. Insertion counts every sink; skew counts the flops
outside the schedule.

======= ================================================ ========= ========= ========= ========= ================
Run     Change                                           mclk      mclk      mclk      aclk      Groups in
                                                         mean      skew      insertion insertion window (ss)
======= ================================================ ========= ========= ========= ========= ================
r77     1.0's clock plan on the new outline              2.769     0.934     3.413     2.985     0 of 5
r79     trunk registers up to 550 um above the band on   2.717     1.108     3.519     3.457     0 of 5
        the trunk, not on gate copies
r80     the trunk's subtrees balanced on placement       3.077     0.981     3.752     3.358     0 of 5
        estimates: the far east strip looked 0.5 ns
        later than it routes, and the near subtrees
        were padded past it
r81     balance on global-route estimates                2.893     0.646     3.397     3.373     0 of 5
r82     r81 on r82's placement, 700 um                   2.912     0.785     3.517     3.072     0 of 5
r84     every trunk register on the trunk, domain        3.229     0.520     3.567     3.827     5 of 5 (trim)
        balance and passes in the trim (r85's trim)
r85     schedule on global-route estimates; the trim     3.207     0.389     3.424     3.826     5 of 5
        hastens late subtrees (pads up a size or out)
r91     r85's clock plan on r91's placement              2.987     0.444     3.203     2.900     4 of 5 at ff
r93     r92's clock plan on r93's placement: three       3.512     0.430     3.741     2.900     5 of 5
        trunk driver levels (18/6/2), the middle one
        over a 1,500 um net (1.3 ns at ss)
r94     five loads a trunk driver (16/5), setup margin   2.922     0.425     3.134     2.913     5 of 5
        0.3 ns in the repair after the tree
r95     r94's tree; port buffers held in the setup       2.936     0.417     3.158     2.908     5 of 5
        repairs; the repair round after the trim
======= ================================================ ========= ========= ========= ========= ================

* r85 met the mclk targets on r84's placement but its aclk tree, the
  tree builder's own, ran eight levels over the west strip and the south
  band, where r84's placement had left 400 aclk registers of the ingress
  (``wr_data``, ``in_data``): 3.83 ns. A trunk under the acquisition gate
  (r90: 40 taps, three driver levels) estimated 3.6 ns and was stopped.
  On r82's placement the ingress stays in the west strip and the
  builder's aclk tree comes to 2.90 ns (r91).
* r91 left one segment-table clock pin 0.027 ns late at ff: its pin
  buffer's two nearest sizes lie 0.28 ns apart at ss, one late at ff and
  one early at ss. The trim now takes a second extra cell ahead of the
  faster size in such a swing (r91, trim run again: every group in its
  window). That pin's buffer, a delay cell on the north face, which has
  no rows before it on this outline, then gave 1.59 ns of slew at the pin
  in sign-off against 1.5 ns; the trim now holds SRAM clock pins to
  1.2 ns at ss.
* r91's worst setup path at ss, +0.001 ns in the flow and passing in
  sign-off's slack check, ran from the last flop of scan chain 2, in the
  south band, to ``scan_out[2]`` at the north edge's west end, in the
  functional mode with its 55 % output budget. Chains now end at the end
  nearer their scan output pin (r92).
* r93's trunk took three driver levels for 45 taps at four loads a
  driver, and its latest register came at 3.74 ns; at five loads it
  takes two (r94). Placement decides the tap count: r91 had 43 taps and
  two levels at four loads.
* r94's trim left two paths short at ss in the flow's own extraction:
  the reset's recovery path from the mclk reset synchroniser into the
  registers (-0.279 ns, through 35 slew buffers of the reset tree) and
  ``scan_out[3]`` in the functional mode (-0.222 ns), where the worst
  setup slack had been +0.007 ns before the trim. A guard in the trim's balance against spending the
  paths' slack changed nothing there (the trim's table and slack stayed
  the same). The repair round (stage 13) after the trim met both
  (+0.320 ns). Sign-off's electrical check then failed on r94: the
  scan-enable pins of two gate copies at 1.61 ns of slew (the repair
  round's slew repair kept the case analysis, which gives a constant net
  no slew), and ``reg_we`` meeting logic with no buffer, since the setup
  repair with its 0.3 ns margin had rebuilt the register decode through
  the port's buffer. r95 lifts the case analysis there and holds the
  port buffers through both setup repairs; sign-off's slack, electrical,
  antenna, routing and clocks checks pass on it (setup +0.422 ns, hold
  +0.062 ns).


4. Release attempts
===================

The first release run of 1.1, ``make signoff`` from a clean clone at
commit 754993d, built layout r96, equal to r95 byte for byte. Sign-off
passed 27 checks and failed one, ``drc``::

    FAIL  drc          3 of 4 items passed, 785 s
            fail rule/nwell.2a: 3 of 'nwell.2a : min. nwell spacing (merged if less) : 1.27um'
            at (2389.01, 1634.72) in valerian_amc, (2389.01, 1145.12) in valerian_amc,
            (2389.01, 655.52) in valerian_amc

The three points are the east ends of the field's three buffer strips.
Each strip ended 0.46 um short of the east strip's rows (at 2,388.78 um
against 2,389.24 um), so the n-wells of the last cell in the strip and
the first cell in the east strip's row stood 0.46 um apart, under the
1.27 um rule; on outline 1.0 the strips ran to the core's edge and the
west ends abut the west strip's rows. The strips now end where the east
strip's rows begin (commit 23b2294), which changes the rows and so the
placement: layout r97 (placed mclk slack -0.534 ns, 39 tracks over the
reserve at global route, no gcell edge short, no detailed-route
violation).

A check of sign-off's clocks, slack, electrical and drc on r97's first
trim, run beside the second release run (commit 23b2294, stopped), found
the clock-pin slew at tt over 150 ps on ten flops (203 ps): a capture
group's buffer stepped to clkbuf_4 130 um from its flops. With that step
barred (commit 9a69ad3, third release run, stopped), five flops of the
registers stayed at 162 ps behind copies of their gate that the trim had
placed between flops 150 um apart. The following table gives the trim's
rules tried on r97's routed database and what they left after the repair
round.

======================================= ============ ============ ============================
Trim                                    mclk skew    Flops over   Groups
                                        at ss        0.24 ns, ss
======================================= ============ ============ ============================
capture sizes held to the slew bound    0.427 ns     14 (sign-off 5 of 5
                                                     162 ps at tt
                                                     on 5)
clkbuf_8 beside each slow flop, first   0.688 ns     7            5 of 5
pass (82 buffers)
the same after the first pass only,     0.581 ns     not measured fifo_capture +0.250 ns at
slew step in every pass, three passes   (trim)                    ss (trim failed)
five passes, another while a pin or     0.741 ns     not measured 5 of 5
the skew is over (a hastened subtree    (trim)
took the earliest flop 0.21 ns lower)
hastening held a step above the         0.581 ns     0            5 of 5
earliest flop
======================================= ============ ============ ============================

The last row is the fourth release run's trim (commit ea3e7c9).

5. Release 1.1
==============

The fourth release run, ``make signoff`` from a clean clone at commit
ea3e7c9, built layout r97 (its routed trim equal byte for byte to the
trial of the last table row) and ended with SIGNOFF PASS: 28 checks
pass; lock, frozen, rebuilt, levels, faults and record do not apply in
the clone, and lock passes in the main checkout (run so_lock4). The
project's own measures pass: clock report at ss and ff, hold buffers,
idle power, floorplan, chain flush and four-state reset, and
``make handoff`` writes and checks every view. The following table gives
its main figures against release 1.0's (excerpts in ``runs/r97/``).

============================== ======================== ========================
Figure                         r76 (release 1.0)        r97 (release 1.1)
============================== ======================== ========================
Die                            2,414.08 x 1,743.52 um,  2,539.20 x 1,648.32 um,
                               1.385 : 1                1.540 : 1
Utilisation at the floorplan   44.2 %                   45.1 %
Setup at ss (sign-off), mclk   +0.883 ns                +0.472 ns
Hold at ff (sign-off), mclk    +0.052 ns                +0.074 ns
mclk mean, skew, insertion     2.951, 0.445, 3.196 ns   2.888, 0.581, 3.213 ns
at ss
aclk insertion at ss           2.649 ns                 3.089 ns
Hold buffers                   0.18 %                   0.46 %
Idle power                     12.3 %                   12.4 %
IR drop, VDD and VSS           0.109 and 0.044 %        0.047 and 0.042 %
Standard-cell area             524,003 um2              533,118 um2
============================== ======================== ========================

Not checked: the chip's bump map is not known, so the IR figure feeds
every met5 strap ideally, and the SRAMs' timing and power are typical
only (estimates). mclk's skew at ss keeps 0.019 ns of margin: the trim's
balance had no step left that its slack guards allow.
