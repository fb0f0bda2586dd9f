# Valerian-AMC

`valerian_amc` is the deep acquisition memory controller of a two-channel
2 GS/s oscilloscope acquisition ASIC in sky130 (sky130_fd_sc_hd, sky130
SRAM macros). It takes one 256-bit sample word every `aclk` (62.5 MHz),
splits it into two 128-bit halves, buffers each half in a dual-clock write
FIFO of four 512x32 SRAMs and writes it to its own x16 DDR3 device through
a DFI 3.1 port at 1:4 (`mclk`, 83.33 MHz). Records are segmented and
circular, with pre- and post-trigger counts and a 256-entry segment table
in a ninth SRAM. Readback merges both channels, rotates the bytes so that
the trigger sample leads, and sends 64-bit beats to the display on `dclk`
(50 MHz).

![Release 3.0 (revision C), layout r114 as the release run r115 built it: cells by unit, the SRAMs named, the 50 spare-cell clusters marked in red with their tie nets](doc/images/layout.png)

**Status: release 3.0 (revision C) is signed off.** `make signoff` from
a clean clone at commit 25d5699 (the release run, r116) built revision
C's layout r114 and gave SIGNOFF PASS for `valerian_amc` (28 checks,
recorded with `--record` in `runs/signoff.csv`); every one of the
project's own measures passes (clock report, hold buffers, idle power at
11.0 %, floorplan check, chain flush, four-state reset, count-bus spread
and the bench with the synchroniser model, 30 of 30 runs after the
required failures on releases 1.1 and 2.2), and the hand-off views are
written and checked. Revision C takes ECO 2's change (release 2.2:
timing writes with the scheduler on ignored and flagged in STATUS bit
10) into the RTL and mends four faults of release 2.2 (design review
document, C-1 to C-4; block specification, section 16): a granted
readback that could wait until a reset, a direct command issued inside
tRFC and ahead of a write run's data, write recovery and precharge,
STATUS.stopped at 1 in the last cycle of a read run, and a stop
acknowledgement that a slow write-pointer crossing could overtake. ID
reads 0x414D4330. Each mend has a test that fails on release 2.2's RTL
(`make bench-meta`). The layout is new, on release 2.1's outline, pins
and flow; both clock aims that release 2.1 missed are met (mclk at ss:
skew 0.387 ns against the aim of 0.45 ns, insertion 3.271 ns against
3.35 ns). The first release run, r115 at commit 95da89b, built the same
layout byte for byte and signed it off, but its bench-meta step failed
on a delay that release 2.2's RTL passes; the bench's run `lastword` and
that step changed at 515fad5 (run record 015, section 5). Figures below
come from the release runs and name them (excerpts in `runs/r115/` and
`runs/r116/`); run record 015 gives the story.

The releases and how to build each:

| Release | Layout | Commit | Build | Verdict |
|---|---|---|---|---|
| 3.0 (revision C) | r114, outline 1.1, release 1.1's pins | 25d5699 | `make signoff` here, or at 25d5699 | SIGNOFF PASS |
| 2.2 (ECO 2) | e2q: ECO 2 on r111, metal only | a1b33fd | `git checkout a1b33fd && make signoff` (release 2.1's layout, then the ECO) | SIGNOFF PASS |
| 2.1 (revision B) | r111, outline 1.1, release 1.1's pins | 621bef5 | `git checkout 621bef5 && make signoff`, or the first part of 2.2's | SIGNOFF PASS |
| 2.0 (revision B) | r100, outline 1.1, the pin placer's pins | 89e9976 | `git checkout 89e9976 && make signoff` | SIGNOFF PASS; release 1.1's pins not kept, replaced by 2.1 |
| 1.2 | e1h: ECO 1 on r97 | 246c6bb | `git checkout 246c6bb && make signoff` (release 1.1's layout, then the ECO) | SIGNOFF OPEN: two ECO goals pending |
| 1.1 | r97, outline 1.1 | ea3e7c9 | `git checkout ea3e7c9 && make signoff` | SIGNOFF PASS |
| 1.0 | r76, outline 1.0 | 5255cdf | `git checkout 5255cdf && make signoff` | SIGNOFF PASS |

Commits after 25d5699 change the README and records, the documents
(the direct command's slot and the supported timing sets: ports and
registers document, section 6.2, integration notes, sections 7.2, 7.3
and 13, block specification, sections 10.2 and 16, design review P-8),
and the form of the bench's `lastword` code (a38e05b: two repeated
computations moved into functions; the same stop edges and verdicts,
checked on the plain bench, with the synchroniser model and on release
2.2's RTL). No release run was made after 25d5699, since none of these
commits changes the RTL, the flow or the bench's checks. Releases 1.0 to
2.2 are built only from their own commits: the RTL here is revision
C's. ECO 2's scripts (`tools/eco.mk`, `eco/`) stay in the tree and run
at a1b33fd; `make bench-meta` applies ECO 2's RTL patch to release 2.1's
RTL to build release 2.2's.

**RTL freeze 3** at commit d0a021e: revision C's RTL (efa2082, and one
comment of `amc_wfifo` since), unchanged since. Freeze 2 (revision B)
was at 9c84643, freeze 1 (releases 1.0 to 1.2) at 5ee9d1d.

**Outline 1.1**, release 1.1's die and core (floorplan document,
sections 9 and 10):

| Item | Value |
|---|---|
| Die | 2,539.20 x 1,648.32 um, 4.185 mm2 (the locked die-area goal is at most 4,209,000 um2) |
| Core | 2,518.96 x 1,626.56 um (5,476 sites x 598 rows) |
| Aspect | 1.540 : 1, long side south (the requirements' rectangle of about 3:2) |
| Arrangement | the 3 x 3 SRAM field; the ingress, event FIFO and write-FIFO logic in a west strip; the readback in an east strip; both channels under their DFI pins in the south band, with most of the record manager and the register file beside their schedulers; the register port's registers at the west strip's north end, the rows nearest the `reg_*` pins; a buffer strip in each row channel and north of the field |
| Pins | release 1.1's 1,190 signal pins, each drawn with r97's layer and shape from `flow/pins_1.1.txt` (floorplan document, section 5) |
| Spare cells | 50 clusters of 14 cells, 5,192.5 um2 (1.03 % of the standard-cell area), in every band and strip (floorplan document, section 9.6) |
| Utilisation at the floorplan | 45.4 %: 394,701 um2 of synthesised cells over 869,559 um2 of rows (r114) |
| Utilisation placed | 59.6 % with scan, taps, repair and spares (r114; the floorplan check's bound is 60 %) |

## Targets and results

The following table gives each target of the requirements against its
measured figure on release 3.0's layout r114, from the release runs r115
(`make signoff` at commit 95da89b) and r116 (at commit 25d5699), which
built the layout byte for byte alike and gave the same sign-off figures
and measures, r115's bench-meta step aside (excerpts in `runs/r115/`
and `runs/r116/`), beside release 2.2's layout e2q (release run r113 at
a1b33fd). Figures marked *estimate* rest on the SRAMs' typical-only
timing view or power model.

| Target | Limit | Release 3.0 (r114) | Release 2.2 (e2q) | Source | State |
|---|---|---|---|---|---|
| Sample words lost at full rate | 0 | 0 | 0 | bench `workload` (FIGURE ingress_drops) | met |
| Words lost at a record start after a stop with a FIFO full | 0 (ports and registers document, section 2) | 0 | 0 | bench `startfull` | met; release 1.1 fails it |
| Timing writes with the scheduler on | ignored and flagged (ports and registers document, section 6.2) | ignored, STATUS bit 10 set | the same | bench `registers,guard,dcmd` | met |
| A granted readback ends | segment read, then rb_held and rb_busy fall (block specification, 6.1) | every request of `readback_end` ends | waits until a reset for some requests | bench `hold,readback_end` | met on 3.0; fails on 2.2 (C-1) |
| Direct command timing | tRFC, write data, tWR and tRP of every bank met (JEDEC DDR3; ports and registers document, 6.2) | met in 14 commands behind a REF or a WR | MRS 30 tCK after a REF, and ahead of write data and precharge | bench `registers,guard,dcmd` | met on 3.0; fails on 2.2 (C-2) |
| STATUS.stopped with reads in flight | 0 (block specification, 5.7) | 0 in every read | 1 in a read run's last RD cycle | bench `restart,stopped_reads` | met on 3.0; fails on 2.2 (C-3) |
| Stop against the last write pointer | stopped only once both write FIFOs are empty (block specification, 5.7 and 8) | held with the pointer's crossing 6, 10 and 12 ns late | fails with the crossing 6 ns late (10 ns with aclk moved 1 ns) | bench `startfull,lastword`, `make bench-meta` | met on 3.0; fails on 2.2 (C-4) |
| Readback rate | at most 8.00 mclk a word | 7.86 | 7.86 | bench `workload`, 512+ words, rb_ready high | met |
| Setup, func, ss | slack at least 0 | worst +0.448 ns (recovery of the mclk reset at the readback); mclk +1.085, aclk +4.011, dclk +3.699 ns | mclk +0.430, aclk +4.197, dclk +4.609 ns | sign-off `slack` (`runs/r115/worst_paths.txt`) | met; the project's aim of +0.30 ns met |
| Setup, func, ff | slack at least 0 | mclk +3.677, aclk +5.864, dclk +7.213 ns | mclk +3.586, aclk +5.854, dclk +7.302 ns | as above | met |
| Setup, shift | slack at least 0 | worst +12.845 ns (mclk, ss) | +12.417 ns | as above | met |
| Hold, func, ss | slack at least 0 | mclk +0.371, aclk +0.496, dclk +0.731 ns | mclk +0.397, aclk +0.472, dclk +0.729 ns | as above | met |
| Hold, func, ff | slack at least 0 | mclk +0.072, aclk +0.079, dclk +0.179 ns | mclk +0.055, aclk +0.068, dclk +0.199 ns | as above | met |
| Skew outside the offsets | at most 0.6 ns a domain | ss: mclk 0.387, aclk 0.256, dclk 0.009 ns; ff: 0.147, 0.096, 0.004 ns | ss: mclk 0.542, aclk 0.162, dclk 0.008 ns; ff: 0.226, 0.062, 0.005 ns | `make clock-report` (`runs/r115/clock_report.txt`) | met; mclk meets the aim of 0.45 ns |
| Insertion delay | at most 3.5 ns a domain | ss: mclk 3.271, aclk 2.982, dclk 0.737 ns; ff: 1.172, 1.090, 0.287 ns | ss: mclk 3.371, aclk 2.828, dclk 0.723 ns; ff: 1.230, 1.049, 0.286 ns | as above | met; mclk meets the aim of 3.35 ns |
| Scheduled offsets | within 150 ps of target at ss and ff | all five groups at both corners | all five groups at both corners | as above | met |
| Hold buffers | under 8 % of cell area | 0.37 % (438 cells, 1,952 um2 of 534,355 um2) | 0.31 % (399 cells) | `scripts/hold_buffers.py` (`runs/r115/hold_buffers.txt`) | met |
| Idle power | at most 15 % of full load | 11.0 % (6.39 of 57.83 mW, tt, netlist run of the workload passing) | 11.9 % (6.96 of 58.42 mW) | `scripts/power_ratio.py` (`runs/r115/power_ratio.txt`) | met |
| Static IR drop | at most 3 % a rail | VDD 0.056 % (1.01 mV), VSS 0.069 % (1.23 mV), SRAMs at 7 mW, fed at every met5 strap *estimate* | VDD 0.037 %, VSS 0.042 % | sign-off `ir` | met; the chip's bump map is not known, so the feed is ideal |
| Slew, capacitance, fanout | kit and constraint limits | no pin over at any corner | the same | sign-off `electrical` | met |
| Clock-pin slew at tt | at most 150 ps | 145.1 ps | 147.1 ps | sign-off `clocks` | met |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` | met |
| Outline | rectangle of about 3:2, long side south | 1.540 : 1, 2,539.20 x 1,648.32 um | the same | `make floorplan-check` | met |
| Utilisation at the first floorplan | 46 % | 45.4 % | 45.3 % | `make floorplan-check` (bounds 45 to 47 %) | met, within 1 point |
| Planned size | 36,000 cells (ceiling 72,000) | 30,206 synthesised (sign-off `size`) | 30,314 | sign-off `size` | planned size corrected to 29,700 in release 1.0 and kept |
| Coverage | 90 % of lines and branches | 99.9 % lines, 98.3 % branches | 99.7 %, 97.9 % | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` | met |

The register port's four path sets, derived in the floorplan document
(section 10.2) before the layout was judged, are given in the following
table against placement and the routed layout of r114 (`make
regport-slack`, the flow's timer on the last stage's extracted
parasitics at ss; run by hand on the release run's layout).

| Path set | Derived | Placed (r114) | Routed r114, ss | Routed r111, ss |
|---|---|---|---|---|
| pins to port registers | +3.0 ns | +3.53 ns | +2.538 ns | +2.409 ns |
| port registers to pins | +3.5 ns | +3.29 ns | +2.622 ns | +3.074 ns |
| port registers to register file | +7.0 ns | +5.20 ns | +2.795 ns | +3.044 ns |
| read return through the file's multiplexer | +4.6 ns | +2.39 ns | +1.474 ns | +0.678 ns |

At placement no set is mclk's worst (+0.625 ns). On the routed layout
the read return, mclk's worst in sign-off on r111 (+0.453 ns), is no
longer the worst: sign-off's worst mclk path is +1.085 ns (a scan input
to a readback slot register), and the block's worst setup path is the
recovery of the mclk domain's reset at the readback's words-left count,
+0.448 ns, across 29 repeaters from the reset synchroniser in the west
strip to the east strip (run record 015, section 4).

Total power in sign-off's `power` check is 175.3 mW on r114 (176.2 mW on
e2q and r111), SRAMs included (full-load window of the workload, tt,
*estimate*).

Cells by unit (synthesis of revision C's RTL, `make synth` in the
release run's clone; RB_DEPTH = 28, the largest of 16 to 28, since the
block falls short of the planned 36,000 at every depth; the total counts
the 9 SRAMs, which sign-off's `size` leaves out):

| Unit | Cells | Registers | Clock gates |
|---|---|---|---|
| u_ch0 / u_ch1: DFI data path | 5,806 / 5,899 | 1,797 each | 0 |
| u_ch0 / u_ch1: scheduler | 2,063 / 2,057 | 584 each | 36 each |
| u_ch0 / u_ch1: write FIFO logic (4 SRAMs each) | 277 / 272 | 111 each | 0 |
| u_rb: readback | 5,852 | 2,449 | 0 |
| u_rec: record manager with four address generators (1 SRAM) | 3,698 | 1,107 | 28 |
| u_ingress | 1,929 | 849 | 0 |
| u_evfifo | 1,609 | 456 | 0 |
| u_regs: register file | 592 | 258 | 15 |
| u_regport: register port at the pins | 117 | 75 | 5 |
| reset synchronisers and top | 44 | 6 | 2 |
| Total | 30,215 | 10,184 | 122 |

## What is closed and what is open

Closed, with the run or test that shows it:

- Function: specification, ports and registers, reference model with its
  tests and case files, the RTL of every unit at full size, unit benches,
  the twelve-run top-level bench with a JEDEC DDR3 checker (all pass on
  RTL and on the synthesised and final netlists), coverage and mutants.
- The review findings DR-01 to DR-15, R2-1 to R2-6, R3-1 to R3-8, R4-1 to
  R4-4, E1-1 to E1-4, B-1 to B-5, E2-1 to E2-6 and C-1 to C-4, each with
  its answer (design review document); two protocol models (`make
  model`) and their two counterexamples as directed bench phases.
- Revision C's four mends (block specification, section 16), each with a
  test that fails on release 2.2's RTL and passes on revision C:
  `readback_end`, `dcmd`, `stopped_reads` and `lastword` (run record 015,
  section 2). ECO 2's review points E2-2 (the drain time after
  `sched_en` falls, now given in the ports and registers document,
  section 6.2: 42 `mclk` cycles at the reset values) and E2-5 (a DCMD
  behind a refresh, now held by the RTL and tested by `dcmd`) are closed.
- The direct command's slot, given as rules on what the DFI and register
  ports show (ports and registers document, section 6.2): the slot after
  a write run, a read run, a refresh or on an idle channel, each channel
  in its own slot. The rules were read from the RTL and checked by a
  bounded model check of the scheduler and data path that is not kept in
  the repository (no counterexample to 25 cycles at two timing sets, 33
  at a third and 22 with every timing field free within the supported
  sets; an unbounded proof stayed undecided after 30 min). The bench's
  `dcmd` run holds each command to JEDEC DDR3 and to the data in flight,
  not to the exact slot.
- The documents' list of gaps and wrong statements for revision C: the
  stop window, hold release, first refresh, tREFI change, event
  release, STATUS bits 7 and 8 and `running`, the timing sets' tRAS
  rule, readback settings, the sample port's first word and the read
  return's earliest cycle, and the reference model's hold rule at the
  hold request's edge (block specification, section 6.3).
- Both aims of revision B's clock plan, which release 2.1 missed, on
  r114: mclk skew at ss 0.387 ns (aim 0.45 ns) and insertion 3.271 ns
  (aim 3.35 ns), with the same flow.
- Fault E1-1 (revision B) and ECO 1's count reads, with their runs
  `startfull` and `counts`, which fail on release 1.1's RTL.
- The whole bench with the synchroniser model on every `amc_sync` (`make
  bench-meta`), at the bench's own clock phases and with aclk moved 1 ns,
  and `lastword` with the write pointer's crossing 6, 10 and 12 ns late:
  30 of 30 runs pass in the release run r116 (`runs/r116/bench_meta.txt`),
  after the runs on release 1.1's RTL and release 2.2's RTL failed as
  they must.
- Release 1.1's pins and pin order, drawn from `flow/pins_1.1.txt` and
  compared by the floorplan check.
- Synthesis with equivalence to the RTL; placement with the equivalence of
  the placed netlist with scan; eight scan chains by domain with a passing
  chain flush; a four-state reset check; sign-off's early check in CI.
- The clock plans of releases 1.0 and 1.1 and revision B's aims
  (clocking document, sections 1 to 5), on r114.
- Spare cells for metal-only changes: 50 clusters in every band and
  strip.
- The hand-off views (`make handoff`: abstract LEF, Liberty at ss, tt and
  ff, one corner a session, GDS, netlist, SPEF, and each mode's
  constraints written by the timer): every check passes in the release
  runs r115 and r116 (`runs/r116/handoff_checks.txt`).
- Releases 1.0 (r76), 1.1 (r97), 1.2 (e1h), 2.0 (r100), 2.1 (r111) and
  2.2 (e2q) stand at their commits with their records (run records 009
  to 014).

Open:

- None of the requirements' targets is open on release 3.0, and no
  pending row stands (the file `signoff/pending` left the tree with ECO
  1's rows at 14469cc).
- Design review P-8 (low): with tRTP + tRP <= 3, outside every DDR3
  speed bin, a direct command can follow a read run of one column in the
  slot after its RD, before the read data return. The documents limit
  the supported timing sets to tRTP + tRP >= 4; the RTL is not changed
  and no bench run covers the case.

Noted and left alone:

- The block's smallest setup margin at ss is the mclk reset's recovery
  at the readback (+0.448 ns): the reset crosses the die from the west
  strip through 29 repeaters. It has no tree of its own (run record 015,
  section 4).
- The first release run's (r115) bench-meta step at 95da89b failed: it asked
  release 2.2's RTL to fail `lastword` with the pointer 5 ns late and
  aclk moved 1 ns, which it passes. `lastword` then took three of the
  four phases of aclk against mclk and allowed no late resolution of the
  run level's synchroniser; commit 515fad5 mends both, and on release
  2.2's RTL the run fails from 6 ns late at the bench's phases and from
  10 ns with aclk moved 1 ns (run record 015, sections 2 and 5).
  The release run r116 at 25d5699 ran the whole sign-off, `gatesim`
  included, and the bench-meta step on the changed bench, and passed.
- One mutant of 30 and one control mutant survive the release run's draw
  (specification, section 13.2): a carry of the read generator's
  words-left count that only readbacks of 262,144 words or more reach,
  and a DFI command register load that `make proof` proves changes no
  output once reset has acted.
- The synchroniser model makes the synchronisers that capture on aclk
  land in their aperture only in the drains of `startfull`; the reset
  synchronisers take no model (specification, section 13.1).
- The SRAM timing views are typical only: the read paths' slack that set
  the schedule's targets, and the SRAM power, are estimates.
- The builder's tree of the free mclk units changes with small changes
  of placement: r114's gated trunk took two driver levels where r111's
  took three, which no setting chose. The trim stage and the clock
  report decide each layout.
- The trim's clock-pin slew bound at ss (0.235 ns) stands for sign-off's
  150 ps at tt by the ratio of one leaf on r106 (145.1 ps at tt on r114).
- The IR figure feeds every met5 strap ideally; the chip's bump map is not
  known (integration notes, section 3.3).
- The sign-off run in a clean clone finds no lock record outside the
  work folder and marks the lock check not applicable.

## Documents

The following table gives each document by title, its file and its
content.

| Document | File | Content |
|---|---|---|
| Block specification | `doc/spec.rst` | the plan: clocks, records, readback, scheduler, frame, crossings, DFT, units, verification plan, revision B (section 14), ECO 2 (section 15) and revision C (section 16) |
| Ports and registers | `doc/interface.rst` | ports, registers, transfer timing and the outcome where requests meet |
| Floorplan | `doc/floorplan.rst` | outline 1.0, outline 1.1 (section 9), spare cells (section 9.6) and revision B's register port (section 10): band depths, macro field, pins and grid |
| Clocking | `doc/clocking.rst` | clock trees, the skew schedule and its achieved arrivals on r76, r97 and r111, revision B's aims |
| Design review | `doc/design_review.rst` | review findings, fixes and the test or run that answers each |
| Reference model | `doc/model.rst` | the reference model, its tests, case files and protocol models |
| DFT | `doc/dft.rst` | scan chains and the chain-flush test |
| Idle power | `doc/power.rst` | idle-to-full power measurement |
| Integration notes | `doc/integration.rst` | pins, supplies, clocks and the schedule, budgets, DFI, test, views, release 2.2 (section 12) and revision C (section 13) |
| ECO 1 | `doc/eco1.rst` | release 1.2: the count-clear change, the layout patch, its sign-off configuration, goals and checks, and its result (files at commit 246c6bb) |
| ECO 2 | `doc/eco2.rst` | release 2.2: guarded timing registers and the revision ID, the spare map, the metal-only layout, the [frozen] table, the goals and the result (files at commit a1b33fd) |
| Runs | `runs/` | the table of layout runs, a record of each run that decided something, report excerpts of r22, r46, r75, r76, r97, e1h, r100 (`runs/rb/`), r111 (`runs/rc/`), e2q (`runs/e2q/`) and r114 (`runs/r115/`, `runs/r116/`) and the sign-off record |
| Tools | `tools/README.rst` | the tools, their versions and the step each runs |

## Building and testing

The machine's tools are needed: the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
and the `signoff` command, which is the project's sign-off. The sky130A
kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches, model tests and case check, scheduler proofs, four-state reset check, and sign-off's lock, design, bench, coverage and mutant checks |
| `make ci` | `make test`, then synthesis and its equivalence, placement, the placed-design checks (constraints, macros, supplies, floorplan and scan targets), the equivalence of the placed netlist with scan, the chain flush and sign-off's early check |
| `make place`, `make route` | the layout stages (`flow/`) of outline 1.1: `route` runs stages 7 to 13, the skew-schedule trim (which fails if a group misses its window) and the repair round |
| `make model` | reference-model tests and the protocol models (outside CI) |
| `make proof` | the scheduler against changed copies of itself: the proof that answers a surviving mutant, and controls that must fail |
| `make bench-meta` | `startfull` and `counts` on release 1.1's RTL, and `readback_end`, `dcmd`, `stopped_reads` and `lastword` (pointer 6 ns late, and 10 ns with aclk moved 1 ns) on release 2.2's, each of which must fail on its own check; then the twelve runs with the model on revision C at the bench's own phases and with aclk moved 1 ns, and `lastword` with the pointer 6, 10 and 12 ns late |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run (recorded with `--record`), the project's own measures (clock report, hold buffers, idle power, floorplan check, chain flush, four-state reset, count-bus spread, `bench-meta`) and the hand-off views; a failed trim stage is reported, and the sign-off run still goes on |
| `make regport-slack` | the register port's four path sets on the last stage's parasitics at ss and ff |
| `make handoff` | the hand-off views of the routed layout: abstract LEF, Liberty at ss, tt and ff (one corner a session), GDS, netlist, SPEF and SDC, each checked |
| `make layout-picture` | the layout picture at the top of this file (`doc/images/layout.png`) from `build/pnr/final.def`: cells coloured by unit, the SRAMs outlined and named, the `spare_*` cells marked with their tie nets (`LAYOUT_TRUNK` names other patterns, `trunk_*` the clock trunk); it fails when a unit or a pattern matches no cell |

CI runs `.ci/run`, which installs pytest and runs `make ci`.
