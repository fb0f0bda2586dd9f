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

![Routed layout, run r46](doc/images/layout.png)

**Status: not signed off.** The whole sign-off run `whole4` (commit
988cded, layout r46, recorded in `runs/signoff.csv`) ends SIGNOFF PASS:
29 checks pass, none fails, none is pending. The project's own clock
report still misses two targets at the slow corner: mclk insertion delay
(4.10 ns against 3.5 ns) and the scheduled offsets (four of five groups
outside their 150 ps windows at ss; all meet them at ff). Both stand in
`signoff/pending`. The design counts as signed off only when the sign-off
run passes and the project's own measures pass too.

**RTL freeze** at commit 5ee9d1d: `rtl/` has not changed since. A later
RTL change needs a reason from a report, a review or a failing test.

**Fixed outline** (from the floorplan of the frozen RTL, layout r46):

| Item | Value |
|---|---|
| Die | 2,414.08 x 1,743.52 um, 4.209 mm2 |
| Core | 2,393.84 x 1,721.76 um, 4.122 mm2 |
| Utilisation at the floorplan | 44.2 %: 391,870 um2 of synthesised cells over 886,615 um2 of rows, the core less the macros, their 30 um halos and the field's routing channels |
| Utilisation placed | 57.8 %: 512,380 um2 with scan, taps and repair |

## Targets and results

The following table gives each target of the requirements against its
measured figure. Unless noted, the figures come from layout r46, built by
`make route` at commit 988cded from the frozen RTL, and from the whole
sign-off run `whole4` on it. Figures marked *estimate* rest on the SRAMs'
typical-only timing view or power model.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sample words lost at full rate | 0 | 0 | bench `workload` (FIGURE ingress_drops), whole4 | met |
| Readback rate | at most 8.00 mclk a word | 7.86 | bench `workload`, 512+ words, rb_ready high, whole4 | met |
| Setup, func, ss | slack at least 0 | mclk +0.417, aclk +4.729, dclk +2.734 ns | sign-off `slack`, whole4 (`runs/r46/worst_paths.txt`) | met |
| Setup, func, ff | slack at least 0 | mclk +3.604, aclk +6.094, dclk +7.233 ns | as above | met |
| Setup, shift, ss and ff | slack at least 0 | worst mclk +12.539 ns (ss) | as above | met |
| Hold, func and shift, ss | slack at least 0 | mclk +0.139, aclk +0.473, dclk +0.528 ns | as above | met |
| Hold, func and shift, ff | slack at least 0 | mclk +0.054, aclk +0.083, dclk +0.123 ns | as above | met |
| Skew outside the offsets | at most 0.6 ns a domain | ss: mclk 0.43, aclk 0.17, dclk 0.02 ns; ff: 0.15, 0.06, 0.02 ns | `make clock-report` (`runs/r46/clock_report.txt`) | met |
| Insertion delay | at most 3.5 ns a domain | ss: mclk 4.10, aclk 2.52, dclk 1.34 ns; ff: 1.50, 0.90, 0.50 ns | `make clock-report` | mclk at ss missed |
| Scheduled offsets | within 150 ps of target at ss and ff | ff: all 5 groups; ss: fifo_capture only | `make clock-report`, `doc/clocking.rst` | missed at ss |
| Hold buffers | under 8 % of cell area | 0.15 % (193 cells, 807 um2) | `make hold-buffers` | met |
| Idle power | at most 15 % of full load | 11.1 % (6.12 of 55.39 mW, tt, netlist run of the workload passing) | `make power-ratio` (`runs/r46/power_ratio.txt`) | met |
| Static IR drop | at most 3 % a rail | VDD 0.06 % (1.06 mV), VSS 0.04 % (0.79 mV), SRAMs at 7 mW, fed at every met5 strap *estimate* | sign-off `ir`, whole4 | met; the chip's bump map is not known, so the feed is ideal |
| Slew, capacitance, fanout | kit and constraint limits | no pin over at any corner | sign-off `electrical`, whole4 | met |
| Clock-pin slew at tt | at most 150 ps | passes | sign-off `clocks`, whole4 | met |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs`, whole4 | met |
| Utilisation at the first floorplan | 46 % | 44.2 % (bands at 46 %; the north band and the strips add rows) | `make floorplan-check` (its bounds: 44 to 48 %) | 1.8 points under 46 %, inside the check's bounds |
| Planned size | 36,000 cells (ceiling 72,000) | 29,678 synthesised at RB_DEPTH 28, the largest allowed | `make synth` (`runs/r46/cells_by_unit.txt`) | planned size corrected to 29,700 |
| Coverage | 90 % of lines and branches | 99.7 % lines, 98.1 % branches | sign-off `coverage`, whole4 | met |
| Mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (whole4: 27, 18) | sign-off `mutants` at commit 6b904ca, run mut-mutants; `doc/spec.rst` section 13.2 | met |

Total power in sign-off's `power` check is 172.81 mW, SRAMs included
(whole4, full-load window of the workload, *estimate*).

Cells by unit (synthesis of the frozen RTL, `make synth`; RB_DEPTH = 28,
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
- The review findings DR-01 to DR-15 and the second review's six cases,
  each with its answer (`doc/design_review.rst`); two protocol models
  (`make model`) and their two counterexamples as directed bench phases.
- Synthesis with equivalence to the RTL; placement with the equivalence of
  the placed netlist with scan; eight scan chains by domain with a passing
  chain flush; a four-state reset check; sign-off's early check in CI.
- The routed layout r46: every check of the whole sign-off run passes
  (slack, electrical, clocks, DRC, LVS, antenna, grid, IR, power, equiv,
  rtl, crossings and the rest). Run records 006 and 008 give the fixes of
  this pass: the readback's regions end with global placement, buffer
  strips in the field's row channels, the cell LEF's missing mcons as
  router obstructions, clock gates on the free mclk units, and the slew
  repair with the case analysis lifted.
- Idle power 11.1 % of full load, from a netlist run of the workload that
  passes.
- The hand-off views (`make handoff`: abstract LEF, Liberty at ss, tt and
  ff, GDS, netlist, SPEF, SDC) of r46 are written and checked.

Open, each in `signoff/pending` with its figure and cause:

- `clock_insertion_mclk`: 4.10 ns at ss against 3.5 ns (best routed
  figure 3.95 ns, r37). The gated datapath tree spans the 2,400 um south
  band in eight levels. Three attempts missed: six tree settings (run
  record 007), no inferred gates behind the root gates (r42, r43), no
  clkbuf_4 in the schedule (r45). A trunk of the project's own is the
  next step.
- `clock_offsets`: at ss four of five groups miss their window; at ff
  all meet it. The SRAM pins stand 300 to 700 um out in the field and
  routing moves the trimmed offsets by up to 0.45 ns. Three attempts
  missed: the trim on placement estimates, smaller targets (r38), the
  strongest buffer with every tap tried (r39) (run record 007). A trim on
  the routed parasitics in the ECO stage is the next step.

Noted and left alone: two mutants of 30 and one control mutant survive
(run mut-mutants, commit 6b904ca; `doc/spec.rst` section 13.2). The two
change carries of long counts that only readbacks of 262,144 and
4,194,304 words reach, minutes to hours of simulation against the bench's
40 s budget. The control one loads a DFI command register in cycles where
it holds the value it would load; `make proof` proves it changes no
output once reset has acted.

## Documents

| Document | Content |
|---|---|
| `doc/spec.rst` | the block specification and plan: clocks, records, readback, scheduler, frame, crossings, DFT, units |
| `doc/interface.rst` | ports, registers, transfer timing and the outcome where requests meet |
| `doc/floorplan.rst` | outline, band depths, macro field, pins and grid |
| `doc/clocking.rst` | clock trees and the skew schedule with achieved arrivals |
| `doc/design_review.rst` | review findings, fixes and the test or run that answers each |
| `doc/model.rst` | the reference model, its tests, case files and protocol models |
| `doc/dft.rst` | scan chains and the chain-flush test |
| `doc/power.rst` | idle-to-full power measurement |
| `doc/integration.rst` | notes for the chip's integration: pins, supplies, clocks, budgets, DFI, test, views |
| `runs/` | the table of layout runs, a record of each run that decided something, report excerpts of r22 and r46 and the sign-off record |
| `tools/README.rst` | the tools, their versions and the step each runs |

## Building and testing

The machine's tools are needed: the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
and the `signoff` command, which is the project's sign-off. The sky130A
kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches, model tests and case check, scheduler proofs, four-state reset check, and sign-off's lock, design, bench, coverage and mutant checks |
| `make ci` | `make test`, then synthesis and its equivalence, placement, the placed-design checks (constraints, macros, supplies, floorplan and scan targets), the equivalence of the placed netlist with scan, the chain flush and sign-off's early check |
| `make place`, `make route`, `make eco` | the layout stages (`flow/`) |
| `make model` | reference-model tests and the protocol models (outside CI) |
| `make proof` | the scheduler against changed copies of itself: the proof that answers a surviving mutant, and controls that must fail |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the project's own measures |
| `make handoff` | the hand-off views of the routed layout: abstract LEF, Liberty at ss, tt and ff (one corner a session), GDS, netlist, SPEF and SDC, each checked |
| `make layout-picture` | the layout picture at the top of this file (`doc/images/layout.png`) from `build/pnr/final.def`: cells coloured by unit, the SRAMs outlined and named, the clock trunk's `trunk_*` buffers and their nets (`LAYOUT_TRUNK` names other buffer patterns); it fails when a unit or a trunk pattern matches no cell |

CI runs `.ci/run`, which installs pytest and runs `make ci`.
