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

![Release 1.2: ECO 1 on layout r97, cells by unit, the ECO's cells and nets marked](doc/images/layout_eco1.png)

**Status: release 1.2 is ECO 1 on release 1.1's layout; not signed off.**
ECO 1 makes DROPS and REFUSED read only counts that existed around a
record start (ports and registers document, section 6.2; ECO 1
document). `make signoff` from a clean clone at commit 246c6bb built
release 1.1's layout r97 again (SIGNOFF PASS, as at its release), then
the ECO's layout e1h on it. The ECO's sign-off run passes every check
but its own goals on the patch's size: 160 cells added against a goal of
120 and 696 nets rerouted against 542, which stand in
`signoff/pending`, so the verdict is SIGNOFF OPEN. The project's own
measures pass on the ECO layout (clock report, hold buffers, idle power,
floorplan, chain flush, four-state reset, count-bus spread, equivalence
with the patched RTL), the directed run fails on release 1.1's RTL and
passes on the patched RTL, and `make eco-handoff` writes and checks the
ECO layout's views. Figures below come from that run and name it
(`runs/signoff.csv`, excerpts in `runs/e1h/`); run record 011 gives the
attempts. Later commits change the records and the documents, and give
`make eco-meta` a second pass of the bench with the synchroniser model
and aclk moved 1 ns (all twelve runs pass; run by hand on the release
run's patched sources, `runs/e1h/meta.txt`). Two more share code inside
the ECO's patch script and layout stage; run by hand after them, the
script wrote the release run's patch byte for byte, and the stage its
final.def, final.v, chain list, cell list and hold-cell list.

The releases and how to build each:

| Release | Layout | Commit | Build | Verdict |
|---|---|---|---|---|
| 1.2 | e1h: ECO 1 on r97 | 246c6bb | `make signoff` (release 1.1's layout, then the ECO), here or at 246c6bb | SIGNOFF OPEN: two ECO goals pending |
| 1.1 | r97, outline 1.1 at 1.540 : 1 | ea3e7c9 | `git checkout ea3e7c9 && make signoff`; in this checkout `make route` builds r97 byte for byte | SIGNOFF PASS |
| 1.0 | r76, outline 1.0 at 1.38 : 1 | 5255cdf | `git checkout 5255cdf && make signoff`; `make OUTLINE=1.0 route` here | SIGNOFF PASS |

**RTL freeze** at commit 5ee9d1d: `rtl/` has not changed since.
ECO 1's RTL and bench changes are patches in `eco/`, which `make eco-src`
applies to copies under `build/eco1/src`.

**Outline 1.1** (floorplan document, section 9; run record 010 gives the
attempts r77 to r97):

| Item | Value |
|---|---|
| Die | 2,539.20 x 1,648.32 um, 4.185 mm2 (the locked die-area goal is at most 4,209,000 um2) |
| Core | 2,518.96 x 1,626.56 um (5,476 sites x 598 rows) |
| Aspect | 1.540 : 1, long side south (the requirements' rectangle of about 3:2; the floorplan check holds it to 1.45 to 1.55) |
| Arrangement | the 3 x 3 SRAM field of release 1.0; the readback in a strip east of the field, mirroring the west strip of ingress, event FIFO and write-FIFO logic; both channels under their DFI pins in the south band, with most of the record manager and the registers beside their schedulers; the `rb_*` pins at the north edge's east end; a buffer strip in each row channel and north of the field |
| Utilisation at the floorplan | 45.1 %: 391,870 um2 of synthesised cells over 869,559 um2 of rows (bands at 46.5, 47.2 and 47.1 %, the three buffer strips empty); 38.5 % over the core less the macros and halos |
| Utilisation placed | 59.0 %: 512,872 um2 with scan, taps and repair |

## Targets and results

The following table gives each target of the requirements against its
measured figure on release 1.2's layout e1h (ECO 1), from the release run
of `make signoff` at commit 246c6bb (the ECO's sign-off run, recorded in
`runs/signoff.csv` under valerian_amc-eco1, and the project's own
measures; excerpts in `runs/e1h/`), beside release 1.1's figure on r97.
Figures marked *estimate* rest on the SRAMs' typical-only timing view or
power model.

| Target | Limit | Release 1.2 (e1h) | Release 1.1 (r97) | Source | State |
|---|---|---|---|---|---|
| Sample words lost at full rate | 0 | 0 | 0 | bench `workload` (FIGURE ingress_drops) | met |
| Readback rate | at most 8.00 mclk a word | 7.86 | 7.86 | bench `workload`, 512+ words, rb_ready high | met |
| Setup, func, ss | slack at least 0 | mclk +0.055, aclk +3.490, dclk +3.761 ns | mclk +0.472, aclk +3.490, dclk +3.761 ns | sign-off `slack` (`runs/e1h/worst_paths.txt`) | met; mclk by 0.055 ns on the register port's read path |
| Setup, func, ff | slack at least 0 | mclk +3.361, aclk +5.840, dclk +7.388 ns | mclk +3.542, aclk +5.841, dclk +7.388 ns | as above | met |
| Setup, shift | slack at least 0 | worst mclk +11.815 ns (ss) | mclk +12.232 ns | as above | met |
| Hold, func, ss | slack at least 0 | mclk +0.392, aclk +0.501, dclk +0.764 ns | mclk +0.403, aclk +0.499, dclk +0.764 ns | as above | met |
| Hold, func, ff | slack at least 0 | mclk +0.074, aclk +0.083, dclk +0.193 ns | mclk +0.074, aclk +0.082, dclk +0.193 ns | as above | met |
| Skew outside the offsets | at most 0.6 ns a domain | ss: mclk 0.582, aclk 0.277, dclk 0.009 ns; ff: 0.209, 0.100, 0.005 ns | ss: mclk 0.581, aclk 0.277, dclk 0.009 ns; ff: 0.210, 0.100, 0.005 ns | `make eco-measures` clock report (`runs/e1h/clock_report.txt`) | met; mclk keeps 0.018 ns at ss |
| Insertion delay | at most 3.5 ns a domain | ss: mclk 3.221, aclk 3.089, dclk 0.738 ns; ff: 1.135, 1.129, 0.281 ns | ss: mclk 3.213, aclk 3.089, dclk 0.738 ns; ff: 1.134, 1.129, 0.281 ns | as above | met |
| Scheduled offsets | within 150 ps of target at ss and ff | all five groups at both corners | all five groups at both corners | as above | met |
| Hold buffers | under 8 % of cell area | 0.46 % (558 cells, 2,430 um2 of 533,791 um2) | 0.46 % (558 cells, 2,430 of 533,118 um2) | `scripts/hold_buffers.py` | met |
| Idle power | at most 15 % of full load | 12.4 % (7.31 of 59.04 mW, tt, netlist run of the workload passing) | 12.4 % (7.30 of 59.04 mW) | `scripts/power_ratio.py` (`runs/e1h/power_ratio.txt`) | met |
| Static IR drop | at most 3 % a rail | VDD 0.047 % (0.84 mV), VSS 0.042 % (0.76 mV), SRAMs at 7 mW, fed at every met5 strap *estimate* | the same | sign-off `ir` | met; the chip's bump map is not known, so the feed is ideal |
| Slew, capacitance, fanout | kit and constraint limits | no pin over at any corner | the same | sign-off `electrical` | met |
| Clock-pin slew at tt | at most 150 ps | passes | passes | sign-off `clocks` | met |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` | met |
| Outline | rectangle of about 3:2, long side south | 1.540 : 1, 2,539.20 x 1,648.32 um, kept by [frozen] | the same | `make floorplan-check`; sign-off `frozen` | met |
| Utilisation at the first floorplan | 46 % | 45.1 % (the floorplan of r97) | 45.1 % | `make floorplan-check` (bounds 45 to 47 %) | met, within 1 point |
| Planned size | 36,000 cells (ceiling 72,000) | 30,263 synthesised from the patched RTL | 29,669 | sign-off `size` | planned size corrected to 29,700 |
| Coverage | 90 % of lines and branches | 99.7 % lines, 98.1 % branches | the same | sign-off `coverage` | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | the same | sign-off `mutants` | met |

The ECO's own targets (ECO 1 document, section 3) were set from the
patch's figures by a stated rule, after development runs of the layout
stage and before its first sign-off run. The following table gives them
against the release run.

| ECO goal | Goal | Measured | State |
|---|---|---|---|
| Cells added | at most 120 | 160 (60 of the patch, 100 repair buffers) | missed, pending |
| Cells removed | at most 324 | 84 (the swept cells) | met |
| Nets rerouted | at most 542 | 696 | missed, pending |
| Cells of the start resized or moved | only where timing needs it, listed | 0 and 0 | met |
| [frozen] ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | unchanged | met |

Total power in sign-off's `power` check is 176.3 mW on e1h (176.2 mW on
r97), SRAMs included (full-load window of the workload, tt, *estimate*).

Cells by unit (synthesis of the frozen RTL of release 1.1, `make synth`; RB_DEPTH = 28,
the largest of 16 to 28, since the block falls short of the planned 36,000
at every depth):

| Unit | Cells | Registers | Clock gates |
|---|---|---|---|
| u_ch0 / u_ch1: DFI data path | 5,730 / 5,799 | 1,797 each | 0 |
| u_ch0 / u_ch1: scheduler | 2,020 / 2,030 | 582 each | 36 each |
| u_ch0 / u_ch1: write FIFO logic (4 SRAMs each) | 274 / 269 | 111 each | 0 |
| u_rb: readback | 5,818 | 2,449 | 0 |
| u_rec: record manager with four address generators (1 SRAM) | 3,672 | 1,107 | 28 |
| u_ingress | 1,901 | 848 | 0 |
| u_evfifo | 1,512 | 456 | 0 |
| u_regs | 605 | 288 | 17 |
| reset synchronisers and top | 46 | 6 | 2 |
| Total | 29,678 | 10,134 | 119 |

## What is closed and what is open

Closed, with the run or test that shows it:

- Function: specification, ports and registers, reference model with its
  tests and case files, the RTL of every unit at full size, unit benches,
  the twelve-run top-level bench with a JEDEC DDR3 checker (all pass on
  RTL and on the synthesised and final netlists), coverage and mutants.
- The review findings DR-01 to DR-15, the second review's six cases and
  the third review's eight findings on the changed clock plan (R3-1 to
  R3-8), each with its answer (design review document); two protocol
  models (`make model`) and their two counterexamples as directed bench
  phases.
- Synthesis with equivalence to the RTL; placement with the equivalence of
  the placed netlist with scan; eight scan chains by domain with a passing
  chain flush; a four-state reset check; sign-off's early check in CI.
- The clock plan of release 1.0 (clocking document, run record 009): an own trunk for
  the 6,386 gated datapath registers of the south band, copies of the
  root gate for its 324 registers outside the band, the builder's tree
  of the free mclk units grafted onto drivers, inferred gates split by
  distance and none weaker than sdlclkp_2, and the skew schedule with a
  buffer next to each SRAM clock pin, trimmed on the routed parasitics at
  both corners by the stage `12_trim`. mclk insertion at ss fell from
  4.10 ns (r46) to 3.20 ns, and every scheduled group meets its window at
  ss and ff (on r46 four of the five missed at ss).
- Outline 1.1 at 1.540 : 1 and 45.1 % (floorplan document, section 9;
  run record 010): the readback in an east strip, the plan reviewed
  before its runs were judged (findings R4-1 to R4-4, design review
  document), three floorplan attempts judged at placement and global
  route and more after them, and the clock plan rebuilt for the new
  bands (clocking document, section 4): every datapath-gate register on
  the trunk, the trunk's subtrees balanced on global-route estimates, the
  trim stage's domain balance, clock-pin slew bounds and passes on the
  extracted wires, and the repair round after the trim.
- The release layout r97: every check of the whole sign-off run passes,
  and so do the project's own measures. The first release run of 1.1
  (r96, commit 754993d) failed sign-off's DRC on three n-well spacings at
  the east ends of the field's strips; two more were stopped when checks
  beside them found clock-pin slew over 150 ps at tt (run record 010).
- The clock report judges every scheduled pin against its group's target,
  with the groups' pins from the schedule's own query, and fails on a
  copy of a layout with one group's buffer made slower
  (`scripts/swap_group_buffer.tcl`; clocking document, section 3.2).
- The hand-off views (`make handoff`: abstract LEF, Liberty at ss, tt and
  ff, GDS, netlist, SPEF, and each mode's constraints written by the
  timer, self-contained, with the port budgets' reference pins literal
  and read back without the sign-off command's script) of r97 are written
  and checked.
- ECO 1 (ECO 1 document, run record 011): the contract of section 6.2 of
  the ports and registers document; the RTL and bench patches in `eco/`,
  applied to copies; the plan reviewed by a fresh reader (findings E1-1 to
  E1-4, design review document); the directed run `counts` with the
  synchroniser model, failing on release 1.1's RTL (2 mixed reads, 12
  late reads, 4 of 16 clears in the aperture) and passing on the patched
  RTL, and the whole bench passing with the model on every synchroniser;
  the patch of r97's routed database by `flow/eco1_counts.tcl` from the
  patched RTL's synthesis (58 gates copied, 84 swept, 58 nets proved
  equal by z3, two scan flops on mclk leaves and in the shortest mclk
  chains); the ECO's sign-off run with every check but its two size goals
  passing ([frozen] included: ports, pins, pin order, outline, placement
  and clock tree unchanged but the swept cells and the two new sinks);
  the ECO netlist proved equal to the patched RTL (`make eco-equiv`;
  against release 1.1's RTL it finds no proof, exit 2); every own
  measure passing on the ECO layout; its hand-off views written and
  checked (`make eco-handoff`).

Open:

- ECO 1's goals on cells added (160 against 120) and nets rerouted (696
  against 542) stand in `signoff/pending`. The copied read-data gates
  carry synthesis's sizes on the register port's read path, whose input
  budget leaves 4.2 ns of the 12 ns period, with inputs from across the
  die; slew and setup repair buffer them (100 buffers). Three placements
  of the copied gates were tried (run record 011), and the best is kept.
- Fault E1-1 (design review document): after a record that stopped with a
  write FIFO full in the aclk view, the next record drops and counts up
  to three words in its first aclk cycles, since the FIFO's read-pointer
  synchroniser runs on the gated aclk. The words are lost; ECO 1's flag
  still clears, because the count buses' arrivals spread by 0.27 ns at ss
  (`scripts/gray_spread.tcl`, at most 2.5 ns). The fix changes most of
  the ingress's registers and is not part of ECO 1.
- The ECO's setup margin on the register port's read path is 0.055 ns at
  ss in sign-off (0.472 ns on r97).

Noted and left alone:

- Two mutants of 30 and one control mutant survive (release run; the
  verification plan, specification section 13.2). The two change carries
  of long counts that only readbacks of 262,144 and 4,194,304 words reach,
  minutes to hours of simulation against the bench's 40 s budget. The
  control one loads a DFI command register in cycles where it holds the
  value it would load; `make proof` proves it changes no output once reset
  has acted.
- The SRAM timing views are typical only: the read paths' slack that set
  the schedule's targets, and the SRAM power, are estimates.
- The builder's tree of the free mclk units and the trunk's driver
  levels change with small changes of placement (two or three levels for
  43 to 47 taps, run record 010); the trim stage and the clock report
  decide each layout. On r97 mclk's skew at ss is 0.581 ns against
  0.6 ns: the trim's balance had no step left that its slack guards
  allow.
- The placed mclk slack of outline 1.1 misses the placement stage's own
  target of -0.60 ns on runs r82 to r92 (the register port's read path,
  the registers standing beside the schedulers); on r97 it is -0.534 ns,
  and the routed layout meets it.
- The IR figure feeds every met5 strap ideally; the chip's bump map is not
  known (integration notes, section 3.3).

## Documents

The following table gives each document by title, its file and its
content.

| Document | File | Content |
|---|---|---|
| Block specification | `doc/spec.rst` | the plan: clocks, records, readback, scheduler, frame, crossings, DFT, units, verification plan |
| Ports and registers | `doc/interface.rst` | ports, registers, transfer timing and the outcome where requests meet |
| Floorplan | `doc/floorplan.rst` | outline 1.0 and outline 1.1 (section 9): band depths, macro field, pins and grid |
| Clocking | `doc/clocking.rst` | clock trees, the skew schedule and its achieved arrivals on r76 and r97 |
| Design review | `doc/design_review.rst` | review findings, fixes and the test or run that answers each |
| Reference model | `doc/model.rst` | the reference model, its tests, case files and protocol models |
| DFT | `doc/dft.rst` | scan chains and the chain-flush test |
| Idle power | `doc/power.rst` | idle-to-full power measurement |
| Integration notes | `doc/integration.rst` | pins, supplies, clocks and the schedule, budgets, DFI, test, views |
| ECO 1 | `doc/eco1.rst` | the count-clear change, the layout patch, its sign-off configuration, goals and checks, and its result |
| Runs | `runs/` | the table of layout runs, a record of each run that decided something, report excerpts of r22, r46, r75, r76, r97 and e1h and the sign-off record |
| Tools | `tools/README.rst` | the tools, their versions and the step each runs |

## Building and testing

The machine's tools are needed: the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
and the `signoff` command, which is the project's sign-off. The sky130A
kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches, model tests and case check, scheduler proofs, four-state reset check, sign-off's lock, design, bench, coverage and mutant checks, and sign-off's lock, design and bench checks of ECO 1's configuration on the patched sources |
| `make ci` | `make test`, then synthesis and its equivalence, placement, the placed-design checks (constraints, macros, supplies, floorplan and scan targets), the equivalence of the placed netlist with scan, the chain flush and sign-off's early check |
| `make place`, `make route` | the layout stages (`flow/`) of outline 1.1: `route` runs stages 7 to 13, the skew-schedule trim (which fails if a group misses its window) and the repair round; `make OUTLINE=1.0 ...` builds release 1.0's outline, where `route` ends with the trim and `make eco` runs the repair round |
| `make model` | reference-model tests and the protocol models (outside CI) |
| `make proof` | the scheduler against changed copies of itself: the proof that answers a surviving mutant, and controls that must fail |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run (recorded with `--record`), the project's own measures and the hand-off views; then ECO 1's layout on release 1.1's routed database, its whole sign-off run (recorded), its own measures, the directed run with the synchroniser model and its hand-off views; a failed trim stage is reported, and the sign-off run still goes on |
| `make eco-src`, `eco-synth`, `eco-patch`, `eco-layout` | ECO 1's steps (`tools/eco.mk`): the patched RTL and bench under `build/eco1/src`, their synthesis, the patch of the routed netlist, and the layout stage `flow/eco1_counts.tcl` on `build/pnr/13_eco.odb` into `build/eco1/pnr` |
| `make eco-equiv`, `eco-meta`, `eco-measures`, `eco-handoff` | the ECO netlist against the patched RTL; the directed run `counts` with the synchroniser model on release 1.1's and the patched RTL, and the whole bench with the model; the own measures on the ECO layout; its hand-off views in `build/eco1/handoff` |
| `make handoff` | the hand-off views of the routed layout: abstract LEF, Liberty at ss, tt and ff (one corner a session), GDS, netlist, SPEF and SDC, each checked |
| `make layout-picture` | release 1.1's layout picture (`doc/images/layout.png`) from `build/pnr/final.def`: cells coloured by unit, the SRAMs outlined and named, the clock trunk's `trunk_*` buffers and their nets (`LAYOUT_TRUNK` names other buffer patterns); it fails when a unit or a trunk pattern matches no cell |
| `make eco-picture` | the picture at the top of this file (`doc/images/layout_eco1.png`): ECO 1's layout with the patch's `eco1_*` cells and the two flags marked, with their nets |

CI runs `.ci/run`, which installs pytest and runs `make ci`.
