.. ==========================================================================
.. 009_trunk_trials.rst : mclk trunk, graft and routed skew trim
.. ==========================================================================

==============================================
mclk trunk, graft and routed skew trim
==============================================

1. Starting point
=================

Layout r46 passed the whole sign-off run but missed two targets at ss on
the project's own clock report: mclk insertion 4.097 ns (limit 3.5 ns,
mean 3.707 ns, skew 0.426 ns) and four of the five scheduled groups. The
latest path ran through the root gate and eight levels of the builder's
tree across the south band (run record 007), and the offsets were set on
placement estimates, which routing moved by up to 0.45 ns.

2. Trials
=========

Every trial starts from r46's placed database (stages 1 to 6 unchanged,
synthesis and floorplan proved equal), except r51 and r52, which moved
the mclk pin and so ran from the floorplan. The clock report
(``scripts/clock_report.tcl``) gives the figures at ss on each trial's
extracted parasitics, after stage 11, or after stage 12 where it ran
(r60 and from r62 on). The following table gives each trial's change and
figures; "groups" counts the offset groups within their windows at ss
and at ff.

======= ================================================== ======== ======== ========= ==========
Layout  Change                                             Mean     Skew     Insertion Groups
                                                           mclk     mclk     mclk      ss / ff
======= ================================================== ======== ======== ========= ==========
r46     the builder's tree, r46's schedule (reference)     3.707    0.426    4.097     1 / 5
r47     own trunk under u_cg_mdp for all its 6,710         3.321    1.044    3.854     0 / 1
        registers (51 taps, drivers 17/5/2), pin buffers
        and branches, targets -0.20 / +0.15 / 0
r48     r47 with one driver level less                     3.389    1.185    3.983     0 / 1
r49     the builder's tree with r47's schedule             3.750    0.546    4.150     0 / 1
r50     trunk over the band's 6,386 registers only, one    3.316    0.429    3.804     0 / 0
        gate copy for the 324 outside the band
r51     r50 with the mclk pin at 0.25 of the south edge    3.422    0.852    3.739     0 / 1
r52     r50 with the mclk pin at 0.35                      3.408    0.616    3.636     0 / 0
r53     r50 with the free mclk tree grafted                3.083    0.832    3.620     0 / 3
r54     r53 without the trunk's wide rule                  2.946    0.806    3.477     1 / 2
r55     r53 with twice the spacing only                    2.909    0.791    3.444     1 / 1
r56     r55 with subtrees raised or padded to their        3.111    1.024    3.502     0 / 1
        median
r57     r55 with early subtrees padded (0.25 ns window)    3.104    0.566    3.456     1 / 2
r58     r57, branch buffers left in place on a move,       3.800    1.350    4.209     0 / 2
        capture groups on two levels
r59     r58 with capture groups on their own leaf          3.767    1.315    4.370     0 / 2
r60     r59 with branches moving with their net, the       3.163    0.627    3.493     0 / 2
        trim stage after routing
r61     r60 with clock delay cells in the pin ladder,      3.208    0.502    3.610     0 / 3
        0.20 ns graft window
r62     targets -0.15 / +0.10 / 0, 500 um gate-copy parts  3.077    0.927    3.722     2 / 5
r63     r62 with 300 um parts, capture groups on two       3.120    0.490    3.519     2 / 5
        levels
r64     r63, trim moves a late capture group up            3.153    0.491    3.403     4 / 4
r65     r64 with clkdlybuf4s15_1 and clkbuf_1 for capture  3.149    0.485    3.394     5 / 4
        groups
r66     r65's scripts run from the floorplan (constants    3.146    0.497    3.404     3 / 5
        in place of the trial settings)
r67     r66 with an extra clkbuf_1 where an SRAM pin       3.146    0.497    3.404     5 / 5
        swings across the 0.35 ns ladder step
r68     r67 with the gate copies' test enable from their   3.152    0.512    3.411     5 / 5
        own registers' scan-enable net; capture ladder
        restarted after a move
r69     r68 with the trim stage's electrical repair and    3.145    0.484    3.396     5 / 5
        clkbuf_4 as the capture groups' weakest size
r70     r69 with each sdlclkp_1 clock gate at sdlclkp_2    3.145    0.470    3.393     5 / 5
r71     r70 with clock-pin slews repaired in the trim      3.146    0.457    3.394     5 / 5
r72     r71 with one copy procedure for gates and          none     none     none      4 / 5
        drivers (the trim stage failed, below)
r73     r72 with the trim's guard (second release          2.975    0.883    3.553     5 / 5
        attempt, stopped)
r74     r73 with inferred gates copied for parts within    2.951    0.445    3.196     5 / 5
        400 um; a late capture group behind a gate
        loses its buffer
r75     first release run: r74's scripts from a clean      2.951    0.445    3.196     5 / 5
        clone
r76     release 1.0: r75 with the trim's mean fixed        2.951    0.445    3.196     5 / 5
        (below), from a clean clone
======= ================================================== ======== ======== ========= ==========

Sign-off's slack, electrical and clocks checks on r67 and r68 (runs of
those checks alone) found two faults that the clock report does not see:

* 35 to 37 scan-enable pins in the west strip at 1.67 to 1.69 ns of slew
  at ss (limit 1.5 ns). On r67 the gate copies took the gate's own test
  enable, a scan-enable net 1,000 um and more away; on r68, with the
  copies on their registers' own net, the routed leaves with their
  antenna diodes still reached 1.69 ns. The trim stage now repairs slew
  and load on the extracted wires with the case analysis lifted (r69).
* 171 flop clock pins over 150 ps of slew at tt, worst 315 ps, behind
  capture buffers that the trim had stepped down to clkbuf_1 or
  clkdlybuf4s15_1. The capture ladder now ends at clkbuf_4, and a group
  still early there gets an extra clkbuf_2 ahead of its buffer (r69).

The same checks on r69 and r70 found the rest of the clock-pin slews: 119
pins over 150 ps at tt (worst 176 ps) behind the synthesised enables'
sdlclkp_1 gates and their copies, then 46 (worst 167 ps) behind larger
gates and a capture buffer whose flops lie apart. Every sdlclkp_1 now
takes sdlclkp_2 after the builder's tree (r70), and the trim stage sizes
up, or copies beside the farther half of its flops, each clock driver
whose flops see more than 0.24 ns at ss on the extracted wires (sign-off
gave 0.167 ns at tt where ss gave 0.289 ns). On r71 sign-off's slack,
electrical and clocks checks pass.

The first release run (r72, commit f341442) stopped at the trim stage:
the rounds left fifo_capture at -0.045 ns at ss, and after the route of
the 122 changed nets the new extraction put it at -0.052 ns, 2 ps outside
its window. The rounds now keep every group 0.02 ns inside its window;
on r72's routed layout the trim then passes.

The second release run (r73, commit 09b98ae) passed the trim, but the
clock report found mclk's skew at 0.883 ns and its insertion at
3.553 ns at ss: one inferred gate of the record manager clocked 40
registers from y = 240 to 1,220 um, left whole by the builder, and
arrived 0.55 ns after the mean. Every inferred gate now gets a copy for
each part of its registers within 400 um (half the box's perimeter)
ahead of the builder (r74: skew 0.445 ns, insertion 3.196 ns). On r74 one
capture group behind a gate copy stayed at +0.28 ns against a window to
+0.25 ns, at its strongest size and unable to move past the gate; such a
group now loses its own buffer and hangs on the gate (within its window
then). The release run at commit 02b521d rebuilt r74 byte for byte as
r75, and the whole sign-off run passed.

A reading of the trim stage after r75 found that its own mean of each
domain never left out the scheduled pins: the stage handed them over as
a flat list and tested them as an array, so its mean counted the 286
capture flops, and its table stood up to 3 ps from the clock report's
offsets (on r75, fifo_read at ss: -0.259 ns in the trim's table,
-0.256 ns in the clock report). The trim now takes the mean from the
flow's shared procedure (mean_arrival, which the clock-tree stage uses)
with the corner's arrival. The release run
at commit 5255cdf built r76: stages 1 to 11 byte for byte those of r75,
and a trim of three rounds and 56 steps in place of four and 58. Its
table stands within 1 ps of the clock report, whose figures moved by at
most 1 ps, and the whole sign-off run passes.

Trials of the builder's options on the free mclk tree alone, on
placement estimates (stage 7 only, no layout): clusters of 64 within
300 um, buffers at most 1,000 um apart, a 0.5 ns slew aim: the free tree
came 0.1 to 0.3 ns later than with clusters of 40, which the flow keeps.
A hub buffer at the free registers' centre with the builder given its
net alone left the registers behind inferred gates with 8.8 ns of slew:
given nets alone, the builder builds no balanced tree behind gates.

3. Diagnosis
============

* At ss a clkbuf_16 stage costs 0.35 to 0.67 ns with the loads here, so
  the depth decides the insertion delay. The builder reached the band's
  far registers in eight levels; the trunk does in four (gate, two
  drivers, the builder's root and leaf under each tap).
* The free mclk tree (1,919 sinks with the inferred gates' copies) was
  the floor: seven levels of fanout one to five from the port to the west
  strip, 3.2 ns routed. Grafting its upper levels onto drivers built as
  the trunk's took 0.2 ns off (r53) but broke the balance the builder had
  set between its subtrees (skew 0.83 ns); padding the early subtrees up
  to 0.20 to 0.25 ns below the 90th percentile restored it (r57, r61).
* The trunk's registers outside the band (the record units' addresses,
  the write FIFOs' read pointers and pointer synchronisers in the west
  strip) arrived 0.5 to 0.7 ns after the band's on the trunk (r47); on
  gate copies the builder balances them.
* A wire rule of twice the width made the routed trunk 0.2 ns later than
  twice the spacing alone (r53 against r55), from its capacitance.
* Moving the mclk pin west gave no earlier free tree (r51, r52).
* An SRAM pin's branch left in place when its net changed put a long
  field wire on a trunk net: the mean mclk arrival rose by 0.87 ns (r58).
* Targets of -0.20 ns leave a two-corner range of 0.215 ns, less than a
  group's spread; -0.15 ns leaves 0.30 ns. With a mean near 3.1 ns, a
  capture window's top of +0.30 ns (target +0.15) would break the
  insertion limit; +0.10 ns puts it at +0.25 ns (design review R3-1).
* On the routed layout the groups moved by up to 0.4 ns from their
  stage-7 figures. The trim on the extracted wires brought them in; the
  kit's clock delay cells leave a 0.35 ns step between clkdlybuf4s25_1
  and clkdlybuf4s50_1 at ss, where three SRAM pins swung (r66) until an
  extra clkbuf_1 ahead of their own buffer split the step (r67).

4. Result
=========

The flow keeps r74's scripts: the trunk over the band, gate copies for
the far registers, inferred gates split by distance, the graft with
early subtrees padded, targets -0.15, +0.10 and 0.00 ns, the clock gates
at sdlclkp_2 or larger, and the trim stage with its extra cells, its
guard, its clock-pin slew repair, its electrical repair and its bypass
of a late capture group behind a gate.
On the release layout r76 the clock report passes at both corners (mclk
at ss: mean 2.951 ns, skew 0.445 ns, insertion 3.196 ns; every group
within its window at ss and ff), and the whole sign-off run passes. Its
figures are in the clocking document, section 3.
