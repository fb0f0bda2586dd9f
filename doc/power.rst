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
  when the bench does not pass on the netlist, when more than 1 % of the
  driver pins have activity that neither the dump nor a clock gives, and
  when an input is missing or cannot be read.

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

Run of 20 December 2026 on ``final.v`` and ``final.def`` of 07:20 UTC
(layout stages 1 to 11). Typical corner tt_025C_1v80. The SRAMs have a
typical view only. Parasitics were extracted from the routed DEF with the
nominal rules.

================================= ==========================================
Figure                            Value
================================= ==========================================
Full-load standard-cell power     59.59 mW
Idle standard-cell power          15.36 mW
Idle / full load                  25.8 % (limit 15 %): fails
SRAM macros, full load (left out) 35.57 mW
SRAM macros, idle (left out)      3.35 mW
Driver pins with dump activity    37,913 of 39,748; 131 estimated (0.3 %)
Nets left out of the dump         0 of 40,201 (nets and input bits)
================================= ==========================================

The workload run ends with BENCH FAIL on the netlist, as on the placed
netlist: 659 of 5,400 words are lost at the start of the record, and
11,470 of 443,187 checks fail. The same run passes on the RTL. The windows
still hold the stated activity (full-rate acquisition with readback, then
idle), so the figures above stand as an estimate; the measurement is not
signed off until the netlist run passes.

Run times: simulator build and run 10.6 min (four threads), cutting the
windows 2.5 min, router 1.8 min (two windows side by side, two threads
each).

4. Idle power by unit
=====================

Clock trees are apart from the units, with the clock gates in the tree.

=============== ======== ======= ========== =========
Unit            Idle     Share   Full load  Registers
=============== ======== ======= ========== =========
mclk tree       4.51 mW  29.3 %  13.18 mW   --
u_rec           4.34 mW  28.3 %  4.44 mW    1,105
u_ch1.u_sched   2.27 mW  14.8 %  2.52 mW    577
u_ch0.u_sched   2.27 mW  14.8 %  2.51 mW    577
u_ingress       0.73 mW  4.7 %   3.78 mW    848
u_regs          0.43 mW  2.8 %   0.43 mW    287
aclk tree       0.27 mW  1.7 %   2.56 mW    --
dclk tree       0.26 mW  1.7 %   0.26 mW    --
u_rb (dclk)     0.22 mW  1.4 %   11.09 mW   2,449
all others      0.08 mW  0.5 %   18.83 mW   4,278
=============== ======== ======= ========== =========

* Registers and latches take 9.73 mW of idle (63 %), clock buffers and
  gates 5.31 mW (35 %), other logic 0.33 mW (2 %).
* Almost all idle power is on free mclk: the record manager, both
  schedulers, the register file and the mclk tree below the root, 13.8 mW.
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
  FIFO and u_rb draw 0.28 mW together in idle, against 29.5 mW at full
  load.

To meet the limit at the full-load figure above, idle must fall by about
6.4 mW, to 8.94 mW. That needs clock gates on the record manager's and the
schedulers' wide registers (outside refresh and command issue), near the
roots of their mclk branches, so that their tree leaves stop too.

5. Checks of the script
=======================

Each was run and seen to exit 1:

* Windows swapped (a copy of the bench log with the full and idle figures
  exchanged): the ratio is 387.9 %, over 100 %, and the script fails.
* A bench log without ``idle_end_ns``: the script fails with "the bench log
  ... gives no FIGURE idle_end_ns".
