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

![Routed layout](doc/images/layout.png)

**Status: not signed off.** FIGURES_STATUS

## Targets and results

The following table gives each target of the requirements against its
measured figure, with the run that made it. FIGURES_COMMIT

FIGURES_TABLE

## What is closed and what is open

FIGURES_OPEN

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
| `runs/` | the table of layout runs and a record of each run that decided something |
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
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off run |

CI runs `.ci/run`, which installs pytest and runs `make ci`.
