.. ==========================================================================
.. 008_idle_power.rst : clock gates on free mclk units, and their cost
.. ==========================================================================

==================================
Clock gates on the free mclk units
==================================

1. Cause
========

On r31 (the rebuilt r22) idle standard-cell power was 11.38 mW against
57.79 mW at full load, 19.7 % (limit 15 %). The netlist run of the
workload now passes, so the figure is a measurement and not an estimate
(the idle power document, section 1). Idle by unit: mclk tree 3.26 mW,
each scheduler 2.27 mW (577 flops on free mclk, almost as much as at full
load), record manager 1.76 mW, ingress 0.69 mW, registers 0.43 mW.

Synthesis gated 695 of 10,121 register bits (48 gates). It gates no
enable behind a clear that an untimed input or a path exception reaches,
and ``rst_n`` reaches every clear through the reset synchronisers'
test-mode bypass; the constraints give ``rst_n`` only a delay bound and
a hold false path. Many scheduler registers also reloaded an unchanged
value every cycle (timer loads from the timing registers, idle bank
timers, DFI command outputs at NOP).

2. Fixes
========

* Synthesis times ``rst_n`` as an mclk input (synthesis only; layout
  and sign-off keep the constraints).
* RTL (commit 5ee9d1d and the three before it): enables where a register
  would reload what it holds. Scheduler: timer loads for three cycles after
  reset or a change of the timing words (a new flag from the register
  file), bank and window timers only on their command or while non-zero,
  DFI command outputs on a command and the return to NOP. Register file:
  ``reg_rdata`` on a read. Record manager: the readback word sums after a
  reset or a record's settings latch. Equivalence to the RTL passes; the
  scheduler, register file and record manager were each proved equal at
  their ports to the unit before the change, behind a flag that covers
  every change of the timing words.
* r41 gated everything (509 gates for 7,589 bits). The units behind the
  root gates then had two gates in series, the tree builder made 1,269
  gate copies, and at ss mclk insertion rose to 4.79 ns, aclk's to 4.25 ns,
  and mclk skew to 0.663 ns. Those units stop with their root gate when
  idle, so the second gate saved no idle power. From r42 on they get no
  inferred gate (117 gates for 1,503 bits).

Their enable multiplexers come back, so the synthesised cell area rose
from 342,700 to 391,870 um2. The outline of r37 then gives 44.2 % at the
floorplan and 57.8 % placed; the smaller outline of r41 gave 50.9 % and
66.0 % (r42).

3. Slew on the scan-enable tree
===============================

On r43 sign-off read 308 pins over the 1.5 ns slew limit at ss, 284 of
them scan-enable pins (``SCE``): one buffer drove 200 of them (1.25 pF)
at 2.37 ns. The router's own report of the same net with sign-off's
parasitics gave 0.82 ns, and 0.30 ns on the worst pin of r45 where
sign-off read 1.67 ns. With the case analysis on ``scan_en`` and
``test_mode`` removed the router read 1.66 ns there and found the same 35
pins as sign-off: its timer gives no slew to nets that case analysis
holds constant, so the repair never saw them. The following table gives
the change of each run and the pins over the slew limit that sign-off
read.

===== ================================= ========= ============================
Run   Change                            Slew pins Worst
                                        over (ss)
===== ================================= ========= ============================
r43   (no fanout bound)                 308       2.37 ns, scan-enable pins
r44   at most 40 loads a net in the     5         1.74 ns, SRAM clk1 (clkbuf_4
      slew repair                                 on the field wire)
r45   buf_16 case-port buffers, no      35        1.67 ns, scan-enable pins
      clkbuf_4 in the schedule
r46   slew repair with the case         0         passes
      analysis removed
===== ================================= ========= ============================

4. Figures
==========

The following table gives the idle and full-load standard-cell power of
each layout (``scripts/power_ratio.py`` on the routed layout, netlist run
passing).

=================== =========== =========== =========
Layout              Idle        Full load   Ratio
=================== =========== =========== =========
r31 (RTL 61d41fe)   11.38 mW    57.79 mW    19.7 %
r43 (RTL 5ee9d1d)   6.34 mW     55.35 mW    11.4 %
=================== =========== =========== =========

On r43 each scheduler fell from 2.27 to 0.55 mW idle, the record manager
from 1.76 to 0.28 mW and the registers from 0.43 to 0.31 mW; the mclk tree
stays the largest part (3.10 mW).

5. Not done
===========

* The mutation check on the new RTL left four survivors of 30 and two of
  20 control mutants (run of the sign-off's ``mutants`` group). Survivor 17
  (tFAW check disabled) now fails a new bench phase. The two control
  survivors (an output enable held at 1, the inverted settle enable of the
  tWTR load) change only power, or the cycle at which new DRAM timings take
  effect after a timing register write, which the interface allows only
  while the scheduler is off.
