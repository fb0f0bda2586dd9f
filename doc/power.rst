.. ==========================================================================
.. power.rst : idle to full-load standard-cell power ratio
.. ==========================================================================

=====================================
Idle to full-load standard-cell power
=====================================

Idle standard-cell power must be at most 15 % of full-load power, from the
testbench's activity. Idle means acquisition stopped, with refresh and the
register port running. Sign-off does not measure this ratio; the project's
own script ``scripts/power_ratio.py`` does.

1. Method
=========

* The top-level bench's workload run (``+test=workload``, mclk 12 ns) runs
  in the simulator on the layout's netlist (``build/pnr/final.v``; before
  routing, ``6_place_detail.v``). Cells come from the kit's functional
  models with no delay. The SRAMs and the root clock-gate cell use the
  models in ``tb/models``.
* The storage inside the kit's cells also comes from ``tb/models``: the
  flip-flop primitives (plain, reset and set) and the clock-gate latch.
  They avoid two hazards of the kit's primitives in the simulator:

  - It evaluates a primitive as soon as its clock net changes. A flip-flop
    at the end of a deeper clock branch can then take data that another
    flip-flop has already changed on the same edge. The project's models
    update nonblocking, so every flip-flop of an edge takes the data from
    before it, as in the RTL run.
  - It has two states. A reset that is active from time 0 makes no edge,
    and a flip-flop whose clock is gated off then keeps its random start.
    The project's models apply such a reset once, 1 ps after time 0, when
    the start values have settled through the logic.

  With the kit's primitives the workload run failed on the netlist: 659 of
  5,400 words were lost at the start of the record. With nonblocking
  models alone it still failed. The first register that then differed from
  the RTL run was a bit of the Gray copy of the ingress's drop counter, on
  a gated aclk: it kept its random start through reset.
* Before the build, the script looks up the storage primitives of every
  cell of the netlist in the kit's models. It fails when one has no
  project model, and when a latch lies outside a clock-gate cell, where
  the latch model would not be ordered.
* The bench writes no files. ``tests/power/amc_power_trace.sv`` wraps it
  and dumps the design's nets only in this build, with ``+trace=FILE``.
* The simulated netlist and its DEF are copied into ``build/power/sim``, so
  that the dump, the netlist and the parasitics stay of one layout while
  the layout is rebuilt.
* The script splits the dump into the two windows. Each window starts with
  the state at its start, with times counted from it. Each net is written
  under the pin that drives it, since the router reads activity onto pins.
* The simulator leaves out a net that a zero-delay buffer or inverter
  makes equal to another, and the output of a cell with a duplicate (same
  function, same inputs). Such a net takes the value across the buffer,
  inverted across an inverter, or the duplicate's value.
* ``flow/power_ratio.tcl`` runs once for each window in the router. It
  reads the DEF, extracts the routed wires with the kit's nominal rules,
  reads the functional constraints with propagated clocks and the window's
  dump, and writes each instance's power.
* Standard-cell power is the sum over every instance except the SRAM
  macros. Fill, tap and decap cells are left out too.
* The script exits 1 when idle is over 15 % of full load. It also exits 1
  when the bench does not pass on the netlist, when a cell stores through
  a kit primitive with no project model, when more than 1 % of the driver
  pins have activity that neither the dump nor a clock gives, and when an
  input is missing or cannot be read.

Run it from the project's root. The first command simulates, then
measures (about 15 min); the second measures the last dump (about 4 min)::

    python3 scripts/power_ratio.py
    python3 scripts/power_ratio.py --reuse

Results go to ``build/power/power_ratio.txt``.

2. Windows
==========

The bench prints the windows as FIGURE lines. The script takes them from
the netlist run's own log.

* Full load, ``full_start_ns`` to ``full_end_ns``: 21,539 to 69,839 ns
  (48.3 us). Both channels acquire at full rate while segment 0 is read
  back; the window spans 512 readback words.
* Idle, ``idle_start_ns`` to ``idle_end_ns``: 95,827 to 120,587 ns
  (24.8 us). The record is stopped; refresh runs, and the bench reads
  STATUS on the register port every 1 us.

3. Result
=========

Run within ``make signoff`` in the release run of release 1.1, on
``final.v`` and ``final.def`` of the release layout r97 (commit ea3e7c9:
the RTL frozen for release 1.0, on outline 1.1). Typical corner
tt_025C_1v80. The SRAMs have a typical view only. Parasitics were
extracted from the routed DEF with the nominal rules. The following
table gives the figures (``build/power/power_ratio.txt`` and
``build/checks/idle_power.log`` of the release run).

================================= ==========================================
Figure                            Value
================================= ==========================================
Full-load standard-cell power     59.04 mW
Idle standard-cell power          7.30 mW
Idle / full load                  12.4 % (limit 15 %): passes
SRAM macros, full load (left out) 35.57 mW
SRAM macros, idle (left out)      3.35 mW
Driver pins with dump activity    38,332 of 39,945; 88 estimated (0.2 %)
Nets left out of the dump         0 of 40,442 (nets and input bits)
================================= ==========================================

The workload run passes on the netlist: 444,505 checks, none failed
(``build/power/sim/workload.log``).

Run time: 10 min in all (621 s in the release log: 511 s of simulation,
69 s to cut the windows, 41 s in the router). On layout r76 of release
1.0 (commit 5255cdf) the same script gave 7.06 mW idle against 57.51 mW
(12.3 %). On revision B it gave 6.41 mW against 58.07 mW (11.0 %) on
layout r100 of release 2.0 (commit 89e9976), and 6.96 mW against
58.41 mW (11.9 %) on layout r111 of release 2.1 (commit 621bef5), whose
idle mclk tree takes 3.36 mW (``runs/rc/power_ratio.txt``).

Sign-off's power check, in the same release run, gives 176.24 mW for the
whole block over the full-load window at tt, with each SRAM at the 7 mW
of the sign-off configuration (``power_mw`` in the release log's
figures). The integration notes, section 3.3, take it as the load of the
IR check.

On layout r46, with the builder's clock trees, the same script gave
6.12 mW idle against 55.39 mW (11.1 %): the mclk trunk, the gate copies
and the graft's drivers add 0.9 mW to the idle mclk tree. On layout r31,
with the RTL before the clock-gate work, it gave 11.38 mW against
57.79 mW (19.7 %, run record 008).

4. Idle power by unit
=====================

Clock trees are counted apart from the units, with the clock gates in the
trees. The following table gives each unit's share on r97, from the
table that ``scripts/power_ratio.py`` writes into
``build/power/power_ratio.txt`` in the release run.

=============== ======== ======= ========== =========
Unit            Idle     Share   Full load  Registers
=============== ======== ======= ========== =========
mclk tree       3.96 mW  54.3 %  16.14 mW   none
u_ingress       1.14 mW  15.6 %  4.39 mW    848
u_ch0.u_sched   0.55 mW  7.6 %   1.64 mW    582
u_ch1.u_sched   0.55 mW  7.6 %   1.65 mW    582
u_regs          0.31 mW  4.3 %   0.31 mW    288
u_rec           0.28 mW  3.9 %   2.98 mW    1,107
u_rb (dclk)     0.22 mW  2.9 %   10.84 mW   2,449
aclk tree       0.12 mW  1.7 %   1.47 mW    none
dclk tree       0.08 mW  1.1 %   0.08 mW    none
u_evfifo        0.06 mW  0.9 %   1.17 mW    456
=============== ======== ======= ========== =========

* Clock buffers and gates take 4.54 mW (62 %) of idle, registers and latches
  2.40 mW (33 %), other logic 0.35 mW (5 %) (r97).
* The schedulers, the record manager and the register file stay on free
  mclk, as the block specification, section 2.2, places them,
  but their registers now load only when their value changes, and
  synthesis gates those enables (117 gates for 1,503 bits on these units).
  Each scheduler fell from 2.27 to 0.55 mW idle, the record manager from
  1.76 to 0.28 mW.
* The units behind the root gates get no inferred gate of their own: they
  stop with their root gate when idle, and a second gate deepened their
  clock trees (run record 008).
* The largest part left is the mclk tree, which runs in idle up to the
  root gate and through the free units' tree with its gate copies and
  the graft's drivers (3.96 mW on r97; 3.77 mW on r76, 2.86 mW on r46),
  then the ingress's free aclk side (1.14 mW on r97).

5. Checks of the script
=======================

Each was run and seen to exit 1:

* Windows swapped (a copy of the bench log with the full and idle figures
  exchanged): the ratio is 387.9 %, over 100 %, and the script fails.
* A bench log without ``idle_end_ns``: the script fails with "the bench log
  ... gives no FIGURE idle_end_ns".
* One broken connection (a copy of the netlist in which the output buffer
  of ``dfi0_wrdata[5]`` takes the net of bit 6): the workload run ends with
  BENCH FAIL (6,308 of 441,806 checks fail), and the script fails with
  "the workload run on the netlist ends with BENCH FAIL".
* A copy of the netlist with one clock gate replaced by a data latch
  (``dlxtp_1``): the script fails before the build, naming the cell and
  its latch primitive.
