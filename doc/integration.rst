.. ==========================================================================
.. integration.rst : notes for the chip's integration of the block
.. ==========================================================================

=================================
Valerian-AMC integration notes
=================================

``valerian_amc`` is a flat hard block with nine SRAM macros inside. These
notes give what the chip needs to place, connect, time and bring up the
block. Ports and registers are specified in the ports and registers
document; the plan is in the block specification.

1. Placement and pins
=====================

The block is a rectangle of 2,414.08 x 1,743.52 um (4.209 mm2) with its
long side south. The outline is fixed at the RTL freeze. Its pins lie by
function on three edges:

=========== ================================================================
Edge        Pins
=========== ================================================================
West        ``aclk``, ``samp_*``, ``trig_*``: the ADC deserialiser and the
            trigger block
South       ``mclk`` (middle of the edge), ``dfi0_*`` (west half),
            ``dfi1_*`` (east half): the two DDR3 PHYs
North       ``dclk``, ``rb_*``: the display processor; ``reg_*``,
            ``rst_n``, ``scan_*``, ``test_mode``: chip control
=========== ================================================================

2. Supplies
===========

The block has one supply pair, VDD and VSS (the SRAMs' vccd1 and vssd1 are
joined to them). Standard cells have met1 rails; the block's grid has met4
and met5 straps, with met5 over the macros. The chip's grid on met4 and
met5 joins the block's met5 straps. The static drop inside the block was
0.06 % (1.06 mV) on VDD and 0.04 % (0.79 mV) on VSS with every met5 strap
fed ideally, the SRAMs at 7 mW each (sign-off run whole4, layout r46);
the chip's share of the 3 % limit is what remains after its own grid to
the block's straps.

3. Clocks and resets
====================

``mclk`` comes from the PHY (83.33 MHz, DDR3 at 667 MT/s and 1:4),
``aclk`` from the ADC deserialiser (62.5 MHz) and ``dclk`` from the display
processor (50 MHz). They are mutually asynchronous. Every crossing inside
the block is synchronised; the chip needs no timing between them.

The insertion delay at ss is 4.10 ns on ``mclk``, 2.52 ns on ``aclk`` and
1.34 ns on ``dclk``, and 1.50, 0.90 and 0.50 ns at ff (layout r46; the
limit of 3.5 ns is not met on ``mclk`` at ss). The PHY and display neighbours balance against these
figures; port budgets count from the mean arrival at the port registers.

``rst_n`` is asynchronous and active low. It may be asserted at any time;
each domain leaves reset two of its own clock edges after release. Test
mode (``test_mode`` = 1) takes ``rst_n`` straight to every register.

4. Port budgets
===============

The block uses these shares of each port's clock period for its logic, in
both modes (inputs driven by sky130_fd_sc_hd__buf_4, outputs loaded with
10 fF):

=================== =========== =========================================
Ports               Clock       Budget outside the block
=================== =========== =========================================
``samp_*``          aclk        input 6.4 ns (40%)
``trig_*``          aclk        input 8.0 ns (50%), the trigger block is far
``dfi0_*, dfi1_*``  mclk        5.4 ns in and out (45%)
``rb_*``            dclk        7.0 ns in and out (35%)
``reg_*``           mclk        6.6 ns in and out (55%)
``scan_*``          shift       55% of the 40 ns shift period
=================== =========== =========================================

5. DFI and PHY
==============

Each DFI port is DFI 3.1 at 1:4 with four phases packed in each vector,
phase 0 first. The PHY's write latency ``tphy_wrlat`` may be 4 to 16 DRAM
clocks and ``trddata_en`` 3 to 31; both are registers (DFI_T). Read data
are taken on any phases where ``rddata_valid`` is 1, in command order.
The DRAM is initialised by software through DFI_CTRL (reset, cke,
``init_start``) and direct commands (DCMD) while the scheduler is off;
then DFI_CTRL.sched_en = 1 starts refresh and traffic.

6. Test
=======

Full scan with eight chains by clock domain: ``scan_in[1:0]`` to
``scan_out[1:0]`` on aclk (706 flops each), ``[6:2]`` on mclk (about 1,723
each) and ``[7]`` on dclk (93). Shift at 40 ns with ``scan_en`` = 1 and
``test_mode`` = 1. The SRAMs are not in the chains; their read data reach
capture flops, so a pattern generator masks those flops or writes the
memories first. The segment table is cleared by the 256-cycle sweep after
reset.

7. Views
========

``make handoff`` writes the block's views for the chip into
``build/handoff``, from the routed layout as it stands in ``build/pnr``.
It does not rebuild the layout: run ``make route`` first. Old views are
removed first, so a failed run leaves none behind.

============================== ============================================
File                           Content
============================== ============================================
``valerian_amc.lef``           Abstract: the die outline, every port's
                               pin shapes with antenna values, ``VDD`` and
                               ``VSS`` on met5, and an obstruction over the
                               whole die on li1 to met5
``valerian_amc_ss_100C_1v60``  Timing model at ss, 100 C, 1.60 V, on the
``.lib``                       max-rule parasitics
``valerian_amc_tt_025C_1v80``  Timing model at tt, 25 C, 1.80 V, on the
``.lib``                       nominal-rule parasitics
``valerian_amc_ff_n40C_1v95``  Timing model at ff, -40 C, 1.95 V, on the
``.lib``                       min-rule parasitics
``valerian_amc.gds``           Layout, SRAM GDS merged, pin shapes on
                               datatypes 16 and 20
``valerian_amc.v``             Routed netlist, without fill and tap cells
``valerian_amc.ss.spef``       Parasitics, max rules (from the layout flow)
``valerian_amc.tt.spef``       Parasitics, nominal rules (extracted for the
                               hand-off; the layout flow extracts ss and ff
                               only)
``valerian_amc.ff.spef``       Parasitics, min rules (from the layout flow)
``sdc/*.sdc``                  Constraints: functional, shift, their common
                               file and the views file
============================== ============================================

How the timing models are made:

- One corner a session. With several corners loaded, the fast model takes
  the slow corner's clock-to-output delays and hides hold at the chip.
- The cells' Liberty is the kit's at each corner. The SRAMs have a typical
  view only, read at every corner, with the 10 % derate of the
  constraints.
- The constraints are the functional ones without the boundary's driving
  cells (the views file). The chip brings its own drivers.
- The models hold each port's checks and arcs, the clock tree delay of
  each clock port, pin loads and limits. The timer leaves out the
  clock-to-clock exceptions (``-to`` a clock) of the constraints, so paths
  across clocks inside the block are not in the models; they are
  internal.
- The 32 mask outputs ``dfi0_wrdata_mask`` and ``dfi1_wrdata_mask`` are
  constant 0 (the DFI adapter drives them so) and have no arc.

Clock tree delays in the models (latest value of each table, layout r46):

======== ========= ========= =========
Clock    ss (ns)   tt (ns)   ff (ns)
======== ========= ========= =========
``mclk`` 4.271     2.336     1.454
``aclk`` 2.828     1.493     0.898
``dclk`` 1.656     0.896     0.502
======== ========= ========= =========

Checks, run by ``make handoff`` and alone by ``make handoff-check``; any
failure ends the target non-zero:

- Each file above exists and is not empty.
- The abstract, read in a fresh session: its size equals the die of the
  routed layout and 2,414.08 x 1,743.52 um; its 1,192 pins equal the
  layout's ports (1,190 signals, ``VDD``, ``VSS``).
- Each timing model, read in the same session: one cell whose 1,190 pins
  equal the layout's signal ports.
- Each clock's tree delay falls from ss to tt to ff, so no model holds
  another corner's delays.

The common constraints source the sign-off tool's port-budget script
from its installed place; a chip that reads them needs it too.
