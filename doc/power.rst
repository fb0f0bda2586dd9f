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
  They mend two hazards of the kit's primitives in the simulator:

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
* The script cuts the dump into the two windows. Each window starts with
  the state at its start, with times counted from it. Each net is written
  under the pin that drives it, since the router reads activity onto pins.
* The simulator leaves out a net that a zero-delay buffer or inverter
  makes equal to another, and the output of a cell with a twin (same
  function, same inputs). Such a net takes the value across the buffer,
  inverted across an inverter, or the twin's value.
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

Run it from the project's root::

    python3 scripts/power_ratio.py            # simulate, then measure (about 15 min)
    python3 scripts/power_ratio.py --reuse    # measure the last dump (about 4 min)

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

Run of 20 December 2026 on ``final.v`` and ``final.def`` of 10:39:57 UTC
(layout stages 1 to 11). Typical corner tt_025C_1v80. The SRAMs have a
typical view only. Parasitics were extracted from the routed DEF with the
nominal rules.

================================= ==========================================
Figure                            Value
================================= ==========================================
Full-load standard-cell power     57.79 mW
Idle standard-cell power          11.38 mW
Idle / full load                  19.7 % (limit 15 %): fails
SRAM macros, full load (left out) 35.57 mW
SRAM macros, idle (left out)      3.35 mW
Driver pins with dump activity    36,796 of 38,161; 127 estimated (0.3 %)
Nets left out of the dump         0 of 38,618 (nets and input bits)
================================= ==========================================

The workload run passes on the netlist: 444,505 checks, none failed, and
all 5,400 sent words stored, as on the RTL.

Run times: simulator build and run 18.8 min, on four cores shared with a
second run of the script (7.6 min alone, in the run before the storage
models); cutting the windows 2.4 min; router 1.6 min (two windows side by
side, two threads each).

4. Idle power by unit
=====================

Clock trees are apart from the units, with the clock gates in the tree.

=============== ======== ======= ========== =========
Unit            Idle     Share   Full load  Registers
=============== ======== ======= ========== =========
mclk tree       3.26 mW  28.7 %  12.02 mW   --
u_ch1.u_sched   2.27 mW  19.9 %  2.51 mW    577
u_ch0.u_sched   2.27 mW  19.9 %  2.51 mW    577
u_rec           1.76 mW  15.4 %  4.44 mW    1,105
u_ingress       0.69 mW  6.1 %   3.76 mW    848
u_regs          0.43 mW  3.8 %   0.43 mW    287
u_rb (dclk)     0.22 mW  1.9 %   11.09 mW   2,449
aclk tree       0.21 mW  1.9 %   2.18 mW    --
dclk tree       0.19 mW  1.6 %   0.19 mW    --
all others      0.08 mW  0.7 %   18.65 mW   4,278
=============== ======== ======= ========== =========

* Registers and latches take 7.14 mW of idle (63 %), clock buffers and
  gates 3.87 mW (34 %), other logic 0.37 mW (3 %).
* Almost all idle power is on free mclk: the record manager, both
  schedulers, the register file and the mclk tree below the root, 9.99 mW.
  The clock-gates section of the specification (2.2) puts these units on
  free mclk.
* A register on free mclk draws about 3.9 uW at the typical corner,
  almost all of it clock-pin power: its data do not change in idle.
* The largest banks on free mclk: each scheduler's run_q (68 bits),
  dfi_address, pre_q and rc_q (56 bits each), stage1_q and stage2_q (32
  bits each); the record manager's tab_din0 (32 bits) and its 24- and
  25-bit address and count registers.
* u_rb's mclk side is quiet in idle behind ``u_cg_mdp``. Its dclk side
  draws 0.22 mW, 0.15 mW of it in the 64-bit rb_data register.
* The gated branches work: the DFI data paths, the write FIFOs, the event
  FIFO and u_rb draw 0.28 mW together in idle, against 29.4 mW at full
  load.

To meet the limit at the full-load figure above, idle must fall by about
2.7 mW, to 8.67 mW. That needs clock gates on the record manager's and the
schedulers' wide registers (outside refresh and command issue), near the
roots of their mclk branches, so that their tree leaves stop too.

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
