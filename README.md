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

![Release 2.2 (ECO 2 on release 2.1's layout r111), layout e2q: cells by unit, the SRAMs named, the 15 spare cells that ECO 2 uses marked in red with their nets, beside the register file in the south band](doc/images/layout_eco2.png)

**Status: release 2.2 (ECO 2 on release 2.1's layout) is signed off, and
so is release 2.1.** `make signoff` from a clean clone at commit a1b33fd
(the release run, r113) built release 2.1's layout r111 again byte for
byte and gave SIGNOFF PASS for `valerian_amc` (28 checks), then built ECO
2's layout e2q on it and gave SIGNOFF PASS for `valerian_amc-eco2` (29
checks, recorded with `--record` in `runs/signoff.csv`); every project
measure passes on both layouts, and both sets of hand-off views are
written and checked. ECO 2 is a metal-only change on r111's spare cells
(ECO 2 document): a write to DRAM_T0 to DFI_T with the scheduler on is
ignored and flagged in STATUS bit 10, and ID reads 0x414D4321, so that
software tells release 2.2 from releases 1.0 to 2.1, which all read
0x414D4301. Every cell, its master and its place, and every wire and via
on met4 and met5 stay as r111 has them (sign-off's [frozen] check); 15
spare cells carry the change, 35 nets change their pins and 61 nets are
routed again on met1 to met3. Revision B (releases 2.0 and 2.1) is
release 1.1's RTL with three changes (block specification, section 14);
release 2.1 keeps release 1.1's die, pins and pin order. Two aims of
revision B's clock plan are missed on both layouts, with the limits met:
mclk's skew at ss is 0.542 ns against the aim of 0.45 ns (limit 0.6 ns),
and its insertion delay 3.371 ns against 3.35 ns (limit 3.5 ns). Figures
below come from the release run and name it (excerpts in `runs/e2q/` and
`runs/rc/`); run records 013 and 014 give the trials.

The releases and how to build each:

| Release | Layout | Commit | Build | Verdict |
|---|---|---|---|---|
| 2.2 (ECO 2) | e2q: ECO 2 on r111, metal only | a1b33fd | `make signoff` here, or at a1b33fd (release 2.1's layout, then the ECO) | SIGNOFF PASS |
| 2.1 (revision B) | r111, outline 1.1, release 1.1's pins | 621bef5 | `make signoff` here (its first part), or at 621bef5 | SIGNOFF PASS |
| 2.0 (revision B) | r100, outline 1.1, the pin placer's pins | 89e9976 | `git checkout 89e9976 && make signoff` | SIGNOFF PASS; release 1.1's pins not kept, replaced by 2.1 |
| 1.2 | e1h: ECO 1 on r97 | 246c6bb | `git checkout 246c6bb && make signoff` (release 1.1's layout, then the ECO) | SIGNOFF OPEN: two ECO goals pending |
| 1.1 | r97, outline 1.1 | ea3e7c9 | `git checkout ea3e7c9 && make signoff` | SIGNOFF PASS |
| 1.0 | r76, outline 1.0 | 5255cdf | `git checkout 5255cdf && make signoff` | SIGNOFF PASS |

Commits after a1b33fd change documents, records and the make files' and
two ECO scripts' structure: at the latest commit the patch script writes
ECO 2's patch and its report byte for byte as in the release run
(compared with cmp on r111's database), and the ECO's layout stage is
unchanged; no release run has been made at the latest commit.

Releases 1.0 to 2.0 are built only from their own commits. The RTL here
is revision B's, so no setting of this checkout rebuilds releases 1.0 to
1.2 (the flow's `OUTLINE=1.0` lays revision B out on release 1.0's
outline, which is no release), and release 2.0's pins came from the pin
placer, which this flow no longer runs on outline 1.1.

**RTL freeze 2** at commit 9c84643: revision B's RTL, unchanged since;
ECO 2's change stands as a patch (`eco/guard_rtl.patch`) that `make`
applies to a copy.
The first RTL freeze (release 1.0 to 1.2) was at 5ee9d1d.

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
| Utilisation at the floorplan | 45.3 %: 393,885 um2 of synthesised cells over 869,559 um2 of rows |
| Utilisation placed | 59.5 % with scan, taps, repair and spares (the floorplan check's bound is 60 %) |

## Targets and results

The following table gives each target of the requirements against its
measured figure on release 2.2's layout e2q and on release 2.1's layout
r111, both from the release run of `make signoff` at commit a1b33fd (its
sign-off runs and the project's own measures; excerpts in `runs/e2q/`
and `runs/rc/`; r111's figures equal those of release 2.1's own release
run r112). Figures marked *estimate* rest on the SRAMs' typical-only
timing view or power model.

| Target | Limit | Release 2.2 (e2q) | Release 2.1 (r111) | Source | State |
|---|---|---|---|---|---|
| Sample words lost at full rate | 0 | 0 | 0 | bench `workload` (FIGURE ingress_drops) | met |
| Words lost at a record start after a stop with a FIFO full | 0 (ports and registers document, section 2) | 0 | 0 | bench `startfull` | met; release 1.1 fails it |
| Timing writes with the scheduler on | ignored and flagged (ports and registers document, section 6.2) | ignored, STATUS bit 10 set | taken | bench `guard` | met on 2.2; revision B's RTL fails the run (4,126 checks) |
| Readback rate | at most 8.00 mclk a word | 7.86 | 7.86 | bench `workload`, 512+ words, rb_ready high | met |
| Setup, func, ss | slack at least 0 | mclk +0.430, aclk +4.197, dclk +4.609 ns | mclk +0.453, aclk +4.196, dclk +4.609 ns | sign-off `slack` (`runs/e2q/worst_paths.txt`, `runs/rc/worst_paths.txt`) | met; the aim of +0.30 ns (ECO 2's goal) met on every clock |
| Setup, func, ff | slack at least 0 | mclk +3.586, aclk +5.854, dclk +7.302 ns | mclk +3.587, aclk +5.853, dclk +7.302 ns | as above | met |
| Setup, shift | slack at least 0 | worst +12.417 ns (mclk, ss) | +12.417 ns | as above | met |
| Hold, func, ss | slack at least 0 | mclk +0.397, aclk +0.472, dclk +0.729 ns | mclk +0.382, aclk +0.472, dclk +0.729 ns | as above | met |
| Hold, func, ff | slack at least 0 | mclk +0.055, aclk +0.068, dclk +0.199 ns | mclk +0.051, aclk +0.068, dclk +0.199 ns | as above | met |
| Skew outside the offsets | at most 0.6 ns a domain | ss: mclk 0.542, aclk 0.162, dclk 0.008 ns; ff: 0.226, 0.062, 0.005 ns | ss: mclk 0.543, aclk 0.162, dclk 0.008 ns; ff: 0.226, 0.062, 0.005 ns | `make clock-report` (`runs/e2q/clock_report.txt`) | met; mclk misses the aim of 0.45 ns |
| Insertion delay | at most 3.5 ns a domain | ss: mclk 3.371, aclk 2.828, dclk 0.723 ns; ff: 1.230, 1.049, 0.286 ns | the same | as above | met; mclk at ss misses the aim of 3.35 ns by 0.021 ns |
| Scheduled offsets | within 150 ps of target at ss and ff | all five groups at both corners | all five groups at both corners | as above | met |
| Hold buffers | under 8 % of cell area | 0.31 % (399 cells, 1,672 um2 of 537,043 um2) | 0.31 % (399 cells) | `scripts/hold_buffers.py` | met |
| Idle power | at most 15 % of full load | 11.9 % (6.96 of 58.42 mW, tt, netlist run of the patched bench's workload passing) | 11.9 % (6.96 of 58.41 mW) | `scripts/power_ratio.py` (`runs/e2q/power_ratio.txt`) | met |
| Static IR drop | at most 3 % a rail | VDD 0.037 % (0.66 mV), VSS 0.042 % (0.76 mV), SRAMs at 7 mW, fed at every met5 strap *estimate* | the same | sign-off `ir` | met; the chip's bump map is not known, so the feed is ideal |
| Slew, capacitance, fanout | kit and constraint limits | no pin over at any corner | the same | sign-off `electrical` | met |
| Clock-pin slew at tt | at most 150 ps | 147.1 ps | 147.1 ps | sign-off `clocks` | met |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` | met |
| Metal-only change | base layers, clock tree, pins, outline, met4 to met5 as r111 | unchanged; 0 cells added, removed, resized or moved; 61 nets rerouted (goal at most 105) | - | sign-off `frozen`, `goals` | met |
| Outline | rectangle of about 3:2, long side south | 1.540 : 1, 2,539.20 x 1,648.32 um | the same | `make floorplan-check` | met |
| Utilisation at the first floorplan | 46 % | 45.3 % | 45.3 % | `make floorplan-check` (bounds 45 to 47 %) | met, within 1 point |
| Planned size | 36,000 cells (ceiling 72,000) | 30,314 synthesised from the patched RTL (sign-off `size`) | 30,428 | sign-off `size` | planned size corrected to 29,700 in release 1.0 and kept |
| Coverage | 90 % of lines and branches | 99.7 % lines, 97.9 % branches | 99.7 %, 97.9 % | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` | met |

The register port's four path sets, derived in the floorplan document
(section 10.2) before the layout was judged, are given in the following
table against the placement and the release layout (`make
regport-slack`, the flow's timer on the release layout's extracted
parasitics at ss; run by hand on the same layout).

| Path set | Derived | Placed (r111) | Release layout r111, ss | mclk's worst on r111 |
|---|---|---|---|---|
| pins to port registers | +3.0 ns | +3.50 ns | +2.409 ns | +0.627 ns (flow), +0.453 ns (sign-off, the read return) |
| port registers to pins | +3.5 ns | +3.32 ns | +3.074 ns | |
| port registers to register file | +7.0 ns | +4.71 ns | +3.044 ns | |
| read return through the file's multiplexer | +4.6 ns | +1.85 ns | +0.678 ns | |

At placement no set is mclk's worst (+0.429 ns, the record manager's
adder). On the routed layout the read return, from the port's address
register across the die to the file's multiplexer and back to its
read-data register, keeps +0.678 ns in the flow's timer and is mclk's
worst in sign-off at +0.453 ns (r97: the read path, +0.472 ns; r100: the
refresh counter's loop, +1.409 ns). Its two crossings of about 2,100 um
take 4.9 of its 10.9 ns in repeaters and wire, and its capture clock
arrives 0.19 ns before its launch clock, which passes the port's clock
gate and a clkbuf_16 (run record 013, section 5).

Total power in sign-off's `power` check is 176.2 mW on e2q and on r111 (176.2 mW on
r97, 174.5 mW on r100), SRAMs included (full-load window of the workload,
tt, *estimate*).

Cells by unit (synthesis of revision B's RTL, `make synth`; RB_DEPTH =
28, the largest of 16 to 28, since the block falls short of the planned
36,000 at every depth):

| Unit | Cells | Registers | Clock gates |
|---|---|---|---|
| u_ch0 / u_ch1: DFI data path | 5,966 / 6,035 | 1,797 each | 0 |
| u_ch0 / u_ch1: scheduler | 2,051 / 2,059 | 582 each | 36 each |
| u_ch0 / u_ch1: write FIFO logic (4 SRAMs each) | 273 / 276 | 111 each | 0 |
| u_rb: readback | 5,845 | 2,449 | 0 |
| u_rec: record manager with four address generators (1 SRAM) | 3,711 | 1,107 | 28 |
| u_ingress | 1,915 | 848 | 0 |
| u_evfifo | 1,539 | 456 | 0 |
| u_regs: register file | 601 | 257 | 15 |
| u_regport: register port at the pins | 117 | 75 | 5 |
| reset synchronisers and top | 49 | 6 | 2 |
| Total | 30,437 | 10,178 | 122 |

## What is closed and what is open

Closed, with the run or test that shows it:

- Function: specification, ports and registers, reference model with its
  tests and case files, the RTL of every unit at full size, unit benches,
  the twelve-run top-level bench with a JEDEC DDR3 checker (all pass on
  RTL and on the synthesised and final netlists), coverage and mutants.
- The review findings DR-01 to DR-15, R2-1 to R2-6, R3-1 to R3-8, R4-1 to
  R4-4, E1-1 to E1-4, B-1 to B-5 and E2-1 to E2-6, each with its answer
  (design review document); two protocol models (`make model`) and their two
  counterexamples as directed bench phases.
- Fault E1-1, fixed in revision B: the write FIFOs' read-pointer
  synchronisers and full flags and the event FIFO's release synchroniser
  run on free aclk. The run `startfull` fails on release 1.1's RTL (three
  words dropped and counted at each start after a stop with the write
  FIFOs full, the first trigger refused after a stop with the event FIFO
  full; run record 012) and passes on revision B; `make bench-meta`
  repeats that failing run in every release run.
- ECO 1's count reads (release 1.2) in the RTL, with its run `counts`,
  which fails with the synchroniser model on release 1.1's RTL (2 mixed
  reads, 12 late reads) and passes on revision B.
- The whole bench with the synchroniser model on every `amc_sync` (`make
  bench-meta`), at the bench's own clock phases and with aclk moved 1 ns:
  24 of 24 runs pass in the release run (`runs/rc/bench_meta.txt`),
  after `counts` failed with the model and `startfull` without it on
  release 1.1's RTL.
- The register port split (floorplan document, section 10): derived
  before the layout was judged, and no path set mclk's worst at
  placement (table above); integration notes, section 8, for the new
  latency.
- Release 1.1's pins and pin order: every signal pin of r111 has r97's
  layer and shape, drawn from a list written from r97's routed DEF, and
  the floorplan check compares each pin with that list (run record 013).
- Synthesis with equivalence to the RTL; placement with the equivalence of
  the placed netlist with scan; eight scan chains by domain with a passing
  chain flush; a four-state reset check; sign-off's early check in CI.
- The clock plans of releases 1.0 and 1.1 (clocking document, sections 1
  to 4), kept on revision B with the gate copies in the trim's later
  passes; revision B's aims on setup and on the scheduled offsets met in
  the release run (section 5).
- Spare cells for metal-only changes: 50 clusters in every band and
  strip, judged with them in place by the chain flush, the four-state
  reset check, the equivalence checks and sign-off's electrical, LVS and
  DRC checks.
- The hand-off views (`make handoff`: abstract LEF, Liberty at ss, tt and
  ff, GDS, netlist, SPEF, and each mode's constraints written by the
  timer, self-contained, with the port budgets' reference pins literal
  and read back without the sign-off command's script): every check
  passes in the release run (`runs/rc/handoff_checks.txt`).
- ECO 2 (release 2.2): specified first (ports and registers document,
  sections 6.2, 6.3 and 7; block specification, section 15), reviewed
  (design review findings E2-1 to E2-6), then made by metal alone on
  r111's spare cells. The patch script proves every register that the
  patch reaches equal to the patched RTL's synthesis (92 registers, 184
  z3 proofs), the ECO netlist is proved equal to the patched RTL
  (`make eco-equiv`), the run `guard` fails on revision B's RTL and
  passes on the patched RTL, its synthesis and the ECO netlist (sign-off
  `gatesim`), with and without the synchroniser model, and sign-off's
  [frozen] check finds the base layers, the clock tree, pins, outline
  and met4 to met5 unchanged (ECO 2 document, run record 014).
- The trace of the register port's read return from placement to the
  routed layout (run record 014, section 2): the repair's minimum-size
  inverters on both crossings, the routed detours in the file's decode,
  and the shared trunk's derate between launch and capture.
- Releases 1.0 (r76), 1.1 (r97), 1.2 (e1h) and 2.0 (r100) stand at their
  commits with their records (run records 009 to 012).

Open:

- Two aims of revision B's clock plan (clocking document, section 5.2),
  both inside their limits, on r111 and on e2q alike: mclk's skew at ss
  is 0.543 ns (0.542 ns on e2q) against the
  aim of 0.45 ns (limit 0.6 ns), and its insertion delay 3.371 ns against
  3.35 ns (limit 3.5 ns). On release 1.1's pins the trunk takes three
  driver levels, and the trim's balance moves whole subtrees, so it
  leaves the 0.54 ns between flops behind a gate and its buffer and flops
  on a leaf beside them. Three attempts missed: a wider trunk driver
  span, which gave two levels but left the segment table's clock group
  out of its window (r107, as r104), the trim's balance over the clock
  drivers (r108: 0.497 and 3.381 ns), and further trim passes while over
  either aim (r109: 0.432 and 3.442 ns). The release layout is the best
  that meets every limit (run record 013, section 4). These aims are the project's own margins, not limits of
  the requirements, so `signoff/pending` stays empty.
- Two cases from ECO 2's review, not changed by it and not tested: a
  timing write taken right after `sched_en` falls acts on a run still in
  flight, as in revision B (E2-2; the ports and registers document tells
  software to let the scheduler drain), and a DCMD write after `sched_en`
  falls waits for runs in flight but, by the review's reading, not for a
  refresh (E2-5; not checked against the RTL).

Noted and left alone:

- One mutant of 30 and one control mutant survive the release run's draw
  (specification, section 13.2). The first changes a carry of the read
  generator's words-left count that only readbacks of 262,144 words or
  more reach, about a minute of simulation for one run against the
  bench's 40 s budget for all twelve; the second loads a DFI command
  register in cycles where it holds the value it would load, which `make
  proof` proves changes no output once reset has acted.
- The synchroniser model makes the synchronisers that capture on aclk
  land in their aperture only in the drains of `startfull`, where the
  bench moves aclk 0.5 ns behind mclk; the run and hold synchronisers on
  aclk are in the aperture in no run. The reset synchronisers take no
  model (specification, section 13.1).
- The SRAM timing views are typical only: the read paths' slack that set
  the schedule's targets, and the SRAM power, are estimates.
- The builder's tree of the free mclk units changes with small changes
  of placement; the trim stage and the clock report decide each layout.
  On r111, as on r100, the trim needed one pass, so its gate copies of
  later passes were judged only on r98 (r98t, run record 012).
- The register port's read return is mclk's worst path at ss in
  sign-off on r111 (+0.453 ns) and on e2q (+0.430 ns, the same path, on
  which no gate of ECO 2 lies); the 0.023 ns that it loses on e2q, where
  the patch loads two of the file's select nets and moves neighbours'
  wires on met1 to met3, was not traced net by net.
- The trim's clock-pin slew bound at ss (0.235 ns) stands for sign-off's
  150 ps at tt by the ratio of one leaf on r106; another layout may need
  another bound.
- The IR figure feeds every met5 strap ideally; the chip's bump map is not
  known (integration notes, section 3.3).
- The sign-off run in a clean clone finds no lock record outside the
  work folder and marks the lock check not applicable; in the main
  checkout it passes.

## Documents

The following table gives each document by title, its file and its
content.

| Document | File | Content |
|---|---|---|
| Block specification | `doc/spec.rst` | the plan: clocks, records, readback, scheduler, frame, crossings, DFT, units, verification plan |
| Ports and registers | `doc/interface.rst` | ports, registers, transfer timing and the outcome where requests meet |
| Floorplan | `doc/floorplan.rst` | outline 1.0, outline 1.1 (section 9), spare cells (section 9.6) and revision B's register port (section 10): band depths, macro field, pins and grid |
| Clocking | `doc/clocking.rst` | clock trees, the skew schedule and its achieved arrivals on r76, r97 and r111, revision B's aims |
| Design review | `doc/design_review.rst` | review findings, fixes and the test or run that answers each |
| Reference model | `doc/model.rst` | the reference model, its tests, case files and protocol models |
| DFT | `doc/dft.rst` | scan chains and the chain-flush test |
| Idle power | `doc/power.rst` | idle-to-full power measurement |
| Integration notes | `doc/integration.rst` | pins, supplies, clocks and the schedule, budgets, DFI, test, views |
| ECO 1 | `doc/eco1.rst` | release 1.2: the count-clear change, the layout patch, its sign-off configuration, goals and checks, and its result (files at commit 246c6bb) |
| ECO 2 | `doc/eco2.rst` | release 2.2: guarded timing registers and the revision ID, the cones in the spare kinds, the spare map and its rule, the metal-only layout, the [frozen] table, the goals and the result |
| Runs | `runs/` | the table of layout runs, a record of each run that decided something, report excerpts of r22, r46, r75, r76, r97, e1h, r100 (`runs/rb/`), r111 (`runs/rc/`) and e2q (`runs/e2q/`) and the sign-off record |
| Tools | `tools/README.rst` | the tools, their versions and the step each runs |

## Building and testing

The machine's tools are needed: the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
and the `signoff` command, which is the project's sign-off. The sky130A
kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches, model tests and case check, scheduler proofs, four-state reset check, sign-off's lock, design, bench, coverage and mutant checks, and sign-off's lock, design and bench checks on ECO 2's configuration |
| `make ci` | `make test`, then synthesis and its equivalence, placement, the placed-design checks (constraints, macros, supplies, floorplan and scan targets), the equivalence of the placed netlist with scan, the chain flush and sign-off's early check |
| `make place`, `make route` | the layout stages (`flow/`) of outline 1.1: `route` runs stages 7 to 13, the skew-schedule trim (which fails if a group misses its window) and the repair round |
| `make model` | reference-model tests and the protocol models (outside CI) |
| `make proof` | the scheduler against changed copies of itself: the proof that answers a surviving mutant, and controls that must fail |
| `make bench-meta` | the run `startfull` on release 1.1's RTL, which must fail on its three dropped words, and `counts` with the synchroniser model there, which must fail on mixed reads; then the twelve runs with the model on revision B, at the bench's own phases and with aclk moved 1 ns |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run (recorded with `--record`), the project's own measures (clock report, hold buffers, idle power, floorplan check, chain flush, four-state reset, count-bus spread, `bench-meta`) and the hand-off views; a failed trim stage is reported, and the sign-off run still goes on. Then ECO 2: its layout, its whole sign-off run (recorded), its own measures and its hand-off views |
| `make eco-layout`, `make eco-measures`, `make eco-guard`, `make eco-handoff`, `make eco-picture` | ECO 2 on release 2.1's routed layout (`tools/eco.mk`): the patched sources, their synthesis, the patch on the spare cells and the metal-only layout stage; the own measures on the ECO layout (equivalence with the patched RTL, clock report, hold buffers, idle power, floorplan check, chain flush, four-state reset, count-bus spread, the directed run); the run `guard` on revision B's RTL (must fail) and on the patched RTL; the ECO's views; its picture (`doc/images/layout_eco2.png`) |
| `make regport-slack` | the register port's four path sets on the last stage's parasitics at ss and ff |
| `make handoff` | the hand-off views of the routed layout: abstract LEF, Liberty at ss, tt and ff (one corner a session), GDS, netlist, SPEF and SDC, each checked |
| `make layout-picture` | the layout picture at the top of this file (`doc/images/layout.png`) from `build/pnr/final.def`: cells coloured by unit, the SRAMs outlined and named, the `spare_*` cells marked with their tie nets (`LAYOUT_TRUNK` names other patterns, `trunk_*` the clock trunk); it fails when a unit or a pattern matches no cell |

CI runs `.ci/run`, which installs pytest and runs `make ci`.
