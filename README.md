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

![Routed layout, run r22](doc/images/layout.png)

**Status: not signed off.** The last whole sign-off run (`whole2`, layout
r22) ends SIGNOFF FAIL: 25 checks pass, `slack` fails by 27 ps, and `drc`,
`clocks` and `electrical` are open on the pending list. The slack miss has
been added to the pending list since that run. The RTL is not frozen: the
open items below may still call for RTL changes (idle power). The outline
is not fixed.

## Targets and results

The following table gives each target of the requirements against its
measured figure. RTL of commit 61d41fe; layout r22, built by `make route`
from the flow of commit 3d39cf4 (the committed flow rebuilds it); the
whole sign-off run `whole2` was made from commit 1b5e68b on that layout.
Figures marked *estimate* rest on the SRAMs' typical-only timing view or
on a zero-delay activity.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Sample words lost at full rate | 0 | 0 | bench `workload` (FIGURE ingress_drops) | met |
| Readback rate | at most 8.00 mclk a word | 7.86 | bench `workload`, 512+ words, rb_ready high | met |
| Setup, both modes, ss and ff | slack at least 0 | worst -0.027 ns (func, ss, 1 of 24,373 endpoints: u_rb.u_sync_write.sync_out[3] to u_rb.rb_data[58]) | sign-off `slack`, whole2 | missed by 27 ps |
| Hold, both modes, ss and ff | slack at least 0 | passes | sign-off `slack`, whole2 | met |
| Skew outside the offsets | at most 0.6 ns a domain | ss: mclk 0.51, aclk 0.25, dclk 0.78 ns; ff: 0.22, 0.11, 0.32 ns | `make clock-report`, r22 | dclk at ss missed |
| Scheduled offsets | within 150 ps at ss and ff | ss: all 5 groups outside; ff: 4 of 5 inside | `make clock-report`, r22 | missed |
| Insertion delay | at most 3.5 ns a domain | ss: mclk 3.94, aclk 2.86, dclk 3.97 ns; ff: 1.55, 0.90, 1.38 ns | `make clock-report`, r22 | mclk, dclk at ss missed |
| Hold buffers | under 8% of cell area | 0.19% (246 cells, 988 um2) | `make hold-buffers`, r22 | met |
| Idle power | at most 15% of full load | 20.3% (12.07 of 59.51 mW, tt) *estimate* | `make power-ratio`, r22 | missed |
| Static IR drop | at most 3% a rail | 0.06% (1.06 mV), fed at every met5 strap *estimate* | sign-off `ir`, whole2 | met; the chip's bump map is not known, so the feed is ideal |
| Slew, capacitance, fanout | kit and constraint limits | at ss: 243 pins over capacitance (SRAM dout1 pins), 260 over slew; fanout passes | sign-off `electrical`, whole2 | missed |
| Utilisation at the first floorplan | 46% | 41.0% (53.6% placed) | `scripts/check_floorplan.py`, r22 | missed |
| Planned size | 36,000 cells (ceiling 72,000) | 29,502 synthesised at RB_DEPTH 28, the largest allowed | `make synth`, cells by unit in `runs/r22/` | planned size corrected to 29,500 |
| Coverage | 90% of lines and branches | 99.7% lines, 98.1% branches | sign-off `coverage`, whole2 | met |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | sign-off `mutants`, whole2 | met |
| DRC and LVS | clean | DRC: 20 ct.1_b (mcon length) errors; LVS clean | sign-off `drc`, `lvs`, whole2 | DRC missed |

Placed timing (run r22, placement parasitics, ideal clocks, worst setup
slack; targets within 5% of the period): func mclk -0.453 ns at ss
(a crossing bound; target -0.60), aclk +3.655 ns, dclk -0.275 ns (target
-1.00); every clock positive at ff and in shift mode. `runs/r22/` holds
the placed slack per clock, mode and corner and the worst paths.

Cells by unit (first synthesis of the final RTL, `make synth`, run r22;
RB_DEPTH = 28, the largest of 16 to 28, since the block falls short of the
planned 36,000 at every depth):

| Unit | Cells | Registers |
|---|---|---|
| u_ch0 / u_ch1: DFI data path | 5,538 / 5,464 | 1,797 each |
| u_ch0 / u_ch1: scheduler | 1,869 / 1,886 | 577 each |
| u_ch0 / u_ch1: write FIFO logic (4 SRAMs each) | 274 / 276 | 111 each |
| u_rb: readback | 5,810 | 2,449 |
| u_rec: record manager with four address generators (1 SRAM) | 3,895 | 1,105 |
| u_ingress | 1,935 | 848 |
| u_evfifo | 1,541 | 456 |
| u_regs | 969 | 287 |
| reset synchronisers and top | 43 | 6 |
| Total | 29,502 | 10,121 |

Outline (not yet fixed): die 2,414.08 x 1,757.12 um (4.242 mm2), core
2,393.84 x 1,735.36 um, 3 x 3 SRAM field; see `doc/floorplan.rst`.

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
  chain flush; a four-state reset check; sign-off's early check; routing
  with no violation; equiv, rtl, crossings, structure, LVS, antenna, grid,
  power and IR pass in the whole run; the hand-off views (`make handoff`)
  are written and checked.

Open, each in `signoff/pending` with its figure and cause:

- `slack`: one setup endpoint 27 ps short at ss (dclk beat select).
- `electrical`: SRAM dout1 pins over their 27.56 fF limit and long wires
  to SRAM inputs in the field; six of nine SRAMs face channels without
  rows. Capture-flop strips were tried (runs r23 to r30) and not adopted.
- `clocks`: dclk clock-pin slew at typical, 817 ps against 150 ps.
- `drc`: 20 mcon-length (ct.1_b) errors in standard-cell areas, not yet
  traced to the cell or via that draws them.
- Floorplan utilisation 41.0% against 46% (north routing band).
- The project's own measures: mclk and dclk insertion and dclk skew at ss,
  the scheduled offsets at ss (tree delay at ss is about 2.7 times that at
  ff, not 2 times as planned), and idle power 20.3% (the schedulers on free
  mclk; synthesis does not gate their timers behind the test-mode reset
  bypass).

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
| `runs/` | the table of layout runs, a record of each run that decided something, report excerpts of r22 and the sign-off record |
| `tools/README.rst` | the tools, their versions and the step each runs |

## Building and testing

The machine's tools are needed: the synthesis, place-and-route,
simulation and equivalence tools listed in `tools/README.rst`, Verilator,
and the `signoff` command, which is the project's sign-off. The sky130A
kit is read from `$PDK_ROOT` and the flow platform from `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the test command: unit benches, model tests and case check, four-state reset check, and sign-off's lock, design, bench, coverage and mutant checks |
| `make ci` | `make test`, then synthesis and its equivalence, placement, the placed-design checks (constraints, macros, supplies, floorplan and scan targets), the equivalence of the placed netlist with scan, the chain flush and sign-off's early check |
| `make place`, `make route`, `make eco` | the layout stages (`flow/`) |
| `make model` | reference-model tests and the protocol models (outside CI) |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run and the project's own measures |
| `make handoff` | the hand-off views of the routed layout: abstract LEF, Liberty at ss, tt and ff (one corner a session), GDS, netlist, SPEF and SDC, each checked |

CI runs `.ci/run`, which installs pytest and runs `make ci`.
