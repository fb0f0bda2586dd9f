# ==========================================================================
# settings.tcl : layout stage settings, floorplan to final views
# ==========================================================================
# Read by every stage and by scripts/check_floorplan.py, which parses the
# plain "set NAME VALUE" lines below. Lengths are in um, times in ns.

# ==========================================================================
# Inputs and outputs
# ==========================================================================
set ROOT        [file normalize [file join [file dirname [info script]] ..]]
set PLATFORM    $::env(FLOW_HOME)/platforms/sky130hd
set SC_LIB_DIR  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

# PNR_NETLIST, PNR_SDC and PNR_OUT let a test run point at other files
set NETLIST     $ROOT/build/syn/valerian_amc.v
set SDC_FILE    $ROOT/constraints/valerian_amc_func.sdc
set OUT         $ROOT/build/pnr
if {[info exists ::env(PNR_NETLIST)]} { set NETLIST  $::env(PNR_NETLIST) }
if {[info exists ::env(PNR_SDC)]}     { set SDC_FILE $::env(PNR_SDC) }
if {[info exists ::env(PNR_OUT)]}     { set OUT      $::env(PNR_OUT) }


# Outline: 1.1 (release 1.1, about 3:2), or 1.0 (release 1.0, 1.38 : 1);
# PNR_OUTLINE picks another than the default
set OUTLINE     1.1
if {[info exists ::env(PNR_OUTLINE)]} { set OUTLINE $::env(PNR_OUTLINE) }

set TOP         valerian_amc
set THREADS     4
set TECH_LEF    $PLATFORM/lef/sky130_fd_sc_hd.tlef
set SC_LEF      $PLATFORM/lef/sky130_fd_sc_hd_merged.lef
set SLOW_LIB    $SC_LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib

# SRAM views: run-time copies of the kit's typical Liberty and LEF in
# build/kit (make kit-views): the Liberty without the 0.04 ns slew limit
# that stops the repair, the LEF with antenna gate areas on the inputs
set SRAM_VIEWS  $ROOT/build/kit
set SRAM_FIFO   sky130_sram_2kbyte_1rw1r_32x512_8
set SRAM_SEGTAB sky130_sram_1kbyte_1rw1r_32x256_8
set SRAM_CELLS  [list $SRAM_FIFO $SRAM_SEGTAB]

# ==========================================================================
# 1 Floorplan
# ==========================================================================
set SITE              unithd
set SITE_WIDTH        0.46
set ROW_HEIGHT        2.72
set DIE_MARGIN_SITES  22
set DIE_MARGIN_ROWS   4

# Core, band and pin settings of the outline
set OUTLINE_FILE [file join $ROOT flow outline_$OUTLINE.tcl]
if {![file exists $OUTLINE_FILE]} {
  error "no outline $OUTLINE: $OUTLINE_FILE is missing"
}
source $OUTLINE_FILE

# Macro field: 3 x 3 slots, columns west to east, rows south to north
set FIELD_CHANNEL     60.0

# Channels between the macro rows hold a buffer strip (STRIP_ROWS) with a
# halo on either side, and up to one row more to start it unmirrored:
# 30 + 2 x 2.72 + 2.72 + 30 um, rounded up
set FIELD_ROW_CHANNEL 71.0
set MACRO_TOP_GRID    6.9
set MACRO_TOP_OFFSET  0.8
set MACRO_ORIENT      MX

# Slot of each macro: instance name pattern, column, row
set MACRO_SLOTS {
  {*u_ch0.u_wfifo.u_ram?0?.u_macro*  0 0}
  {*u_ch0.u_wfifo.u_ram?1?.u_macro*  0 1}
  {*u_ch0.u_wfifo.u_ram?2?.u_macro*  0 2}
  {*u_ch0.u_wfifo.u_ram?3?.u_macro*  1 1}
  {*u_ch1.u_wfifo.u_ram?3?.u_macro*  1 0}
  {*u_rec.u_segtab.u_macro*          1 2}
  {*u_ch1.u_wfifo.u_ram?0?.u_macro*  2 0}
  {*u_ch1.u_wfifo.u_ram?1?.u_macro*  2 1}
  {*u_ch1.u_wfifo.u_ram?2?.u_macro*  2 2}
}

# Keep-out: no rows within the halo of a macro; 30 um is the least routing
# margin on a face with pins, so a 60 um channel is routing only.
set MACRO_HALO        30.0

# Buffer strips: rows in the middle of each horizontal channel of the field
set STRIP_ROWS        2

# Row pieces narrower than the tap distance get no tap: drop them
set ROW_MIN_WIDTH     14.0

# Soft blockages over the mouths of the channels: width beyond the channel
# on each side, and depth into the logic band
set MOUTH_WIDEN       20.0
set MOUTH_DEPTH       40.0

# Utilisation of the specification's first floorplan
set TARGET_UTIL       46.0

# Root clock gates, each placed next to its clock pin
set ROOT_GATES {
  {u_cg_mdp.u_icg  mclk}
  {u_cg_acq.u_icg  aclk}
}

# Pins: met3 on the west edge, met2 on the north and south edges
set PIN_HOR_LAYER     met3
set PIN_VER_LAYER     met2
set PIN_CORNER_KEEP   20.0

# 2.5 um between pins: at two tracks the pins bunched near their logic and
# global routing overflowed along the die's 11 um margin (141 % at the top
# edge); 2.5 um still fits the 382 DFI pins of a channel in half the south
# edge
set PIN_MIN_DISTANCE  2.5

# ==========================================================================
# 2 Power grid
# ==========================================================================
set POWER_NET         VDD
set GROUND_NET        VSS
set TAP_CELL          sky130_fd_sc_hd__tapvpwrvgnd_1
set TAP_DISTANCE      14.0

# met1 rails; met4 straps kept sparse, since met4 carries signals too;
# met5 straps over the whole core, macros included, for the chip's grid
set RAIL_WIDTH        0.48
set MET4_WIDTH        1.60
set MET4_PITCH        54.40
set MET4_OFFSET       13.60
set MET5_WIDTH        3.20
set MET5_PITCH        27.20
set MET5_OFFSET       13.60
set MACRO_GRID_HALO   2.0

# Signals on met1 to met4
set SIGNAL_BOTTOM     met1
set SIGNAL_TOP        met4

# ==========================================================================
# 3 Scan swap and 5 scan stitch
# ==========================================================================
# Plain flop master -> scan twin; pins of the same name keep their nets
set SCAN_MAP {
  sky130_fd_sc_hd__dfxtp_1   sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__dfxtp_2   sky130_fd_sc_hd__sdfxtp_2
  sky130_fd_sc_hd__dfxtp_4   sky130_fd_sc_hd__sdfxtp_4
  sky130_fd_sc_hd__dfrtp_1   sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__dfrtp_2   sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__dfrtp_4   sky130_fd_sc_hd__sdfrtp_4
  sky130_fd_sc_hd__dfstp_1   sky130_fd_sc_hd__sdfstp_1
  sky130_fd_sc_hd__dfstp_2   sky130_fd_sc_hd__sdfstp_2
  sky130_fd_sc_hd__dfstp_4   sky130_fd_sc_hd__sdfstp_4
  sky130_fd_sc_hd__dfxbp_1   sky130_fd_sc_hd__sdfxbp_1
  sky130_fd_sc_hd__dfxbp_2   sky130_fd_sc_hd__sdfxbp_2
  sky130_fd_sc_hd__dfrbp_1   sky130_fd_sc_hd__sdfrbp_1
  sky130_fd_sc_hd__dfrbp_2   sky130_fd_sc_hd__sdfrbp_2
  sky130_fd_sc_hd__dfsbp_1   sky130_fd_sc_hd__sdfsbp_1
  sky130_fd_sc_hd__dfsbp_2   sky130_fd_sc_hd__sdfsbp_2
  sky130_fd_sc_hd__dfbbp_1   sky130_fd_sc_hd__sdfbbp_1
  sky130_fd_sc_hd__dfrtn_1   sky130_fd_sc_hd__sdfrtn_1
  sky130_fd_sc_hd__edfxtp_1  sky130_fd_sc_hd__sedfxtp_1
  sky130_fd_sc_hd__edfxbp_1  sky130_fd_sc_hd__sedfxbp_1
}

# Chains per clock root, in scan port order: aclk 0-1, mclk 2-6, dclk 7
set SCAN_DOMAINS {
  {aclk  2}
  {mclk  5}
  {dclk  1}
}
set SCAN_ENABLE       scan_en
set SCAN_IN           scan_in
set SCAN_OUT          scan_out
set SCAN_OUT_BUFFER   sky130_fd_sc_hd__buf_2
set SYNC_FIRST_STAGE  {*sync_meta* *u_rst_sync_?.rst_meta_n*}
set SCAN_ORDER_TILE   40.0

# Cells passed through when a clock pin is traced to its root port
set CLOCK_GATE_CELLS  {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*}
set CLOCK_BUF_CELLS   {sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkdlybuf4s*}

# ==========================================================================
# 4 Global placement and 6 detailed placement
# ==========================================================================
# Overflow 0.05, not the placer's 0.1: at 0.1 about 300 cells were left
# over the SRAMs and channels, and legalisation moved some 700 um
set PLACE_DENSITY     0.60
set PLACE_OVERFLOW    0.05
set PLACE_SEED        1
set DONT_USE          {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Inputs that the port buffering leaves out: test_mode under case
# analysis and the asynchronous rst_n; scan_en gets its buffer tree in the
# detailed placement stage
set CASE_PORTS        {test_mode rst_n}

# Ports that the constraints hold by case analysis in every mode
set CASE_ANALYSIS_PORTS {scan_en test_mode}
# The one buffer of each such port drives every load of the port: test_mode
# reaches the three reset bypass muxes along the west strip, 1.6 mm from
# its pin, and a buf_4 there gave 1.60 ns of slew at ss in sign-off (r44)
set PORT_BUFFER       sky130_fd_sc_hd__buf_16

# A port buffer further than this from its pin is moved back to it (um)
set PORT_BUFFER_CELLS {sky130_fd_sc_hd__buf_*}
set PORT_BUFFER_REACH 100.0

# conb_1 beside some cells breaks the npc.2 rule: one site each side
set TIE_CELL          sky130_fd_sc_hd__conb_1
set TIE_PADDING       1

# Spare cells for metal-only changes: clusters of the kinds that ECO 1
# copied and sized, SPARE_SHARE % of the standard-cell area in all, spread
# over the bands by row area (flow/spare_cells.tcl). Every input is tied
# low but those in SPARE_TIE_HIGH; outputs are left open.
set SPARE_PREFIX      spare_
set SPARE_SHARE       1.0
set SPARE_TIE_HIGH    {RESET_B}
set SPARE_CLUSTER {
  {sky130_fd_sc_hd__inv_2     2}
  {sky130_fd_sc_hd__nand2_1   1}
  {sky130_fd_sc_hd__nor2_1    1}
  {sky130_fd_sc_hd__a21oi_1   2}
  {sky130_fd_sc_hd__a22oi_1   1}
  {sky130_fd_sc_hd__o21ai_1   1}
  {sky130_fd_sc_hd__nand4_1   1}
  {sky130_fd_sc_hd__nor4_1    1}
  {sky130_fd_sc_hd__mux2_1    1}
  {sky130_fd_sc_hd__buf_4     1}
  {sky130_fd_sc_hd__sdfrtp_1  1}
}

# ==========================================================================
# 7 Clock trees to 12 ECO: corners
# ==========================================================================
# Setup and hold are repaired at both corners: ss with the max RC rules,
# ff with the min RC rules. Estimates before routing scale the platform's
# layer values by the rules' spread about nominal: capacitance +11 % and
# -10 %, resistance +35 % and -24 % (met3 wire over substrate, max and min
# rules against nom).
set CORNERS [dict create \
  ss $SC_LIB_DIR/sky130_fd_sc_hd__ss_100C_1v60.lib \
  ff $SC_LIB_DIR/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set RC_RULES_DIR     $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set CORNER_RULES [dict create \
  ss $RC_RULES_DIR/rules.openrcx.sky130A.max.calibre \
  ff $RC_RULES_DIR/rules.openrcx.sky130A.min.calibre]
set CORNER_CAP_SCALE [dict create ss 1.11 ff 0.90]
set CORNER_RES_SCALE [dict create ss 1.35 ff 0.76]

# ==========================================================================
# 7 Clock trees
# ==========================================================================
# clkbuf_8 and _16 only: left to itself the tree builder chose buf_1 and
# inv_1 for their lower cost, and latency reached 4.9 ns. The bound on
# skew is the tree's own; the schedule's offsets come after it.
set CTS_MAX_SKEW      0.30
set CTS_NDR           root_only
set CTS_BUFFERS       {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set CTS_ROOT_BUFFER   sky130_fd_sc_hd__clkbuf_16
# An inferred clock gate gets a copy for each part of its registers within
# this span (half the box's perimeter), ahead of the builder
set CLOCK_GATE_SPAN   400.0
# Clock gates too weak for the flops behind them, and the size they take
set CLOCK_GATE_UPSIZE {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2}

# Trunk (clocking document, section 1.2): the registers behind these gates
# get the project's own trunk. Taps over at most 250 registers within
# 500 um (half the box's perimeter), so that the builder's tree under each
# is two levels deep; drivers over at most TRUNK_FANOUT buffers within
# 700 um at the first level, twice that at each next, until at most
# TRUNK_FANOUT are left, which stand beside the gate. The gates
# (TRUNK_GATES) and the fanout are the outline's.
set TRUNK_CELL              sky130_fd_sc_hd__clkbuf_16
set TRUNK_TAP_SINKS         250
set TRUNK_TAP_SPAN          500.0
set TRUNK_DRIVER_SPAN       700.0
# Registers of a trunk gate outside the south band: one copy of the gate
# for each group of at most 64 within 300 um
set TRUNK_COPY_SINKS        64
set TRUNK_COPY_SPAN         300.0
# The builder's tree of the gate's own clock is grafted at its first level
# of at least this many buffers
set TRUNK_GRAFT_WIDTH       16
# Rounds of the subtrees' balance after the graft, and the window below
# the latest subtrees within which a subtree needs no delay buffer
set TRUNK_GRAFT_ROUNDS      2
set TRUNK_GRAFT_WINDOW      0.20
# The trunk's and the graft's nets above their taps: twice the spacing on
# met3 and met4. Twice the width as well made the routed trunk 0.2 ns later
# (run record 009).
set TRUNK_NDR_SPACING       {met3:met4 *2}
# The trunk's registers and the rest of their clock are brought within
# 0.10 ns of each other by at most three delay buffers on the earlier side
set TRUNK_BALANCE_TOLERANCE 0.10
set TRUNK_PAD_LIMIT         3
set TRUNK_PAD_CELLS         {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}

# Leaves earlier than their clock's late leaves by more than the window
# get delay buffers, one a step of about 0.25 ns at ss. Only dclk needs it:
# mclk and aclk came within 0.52 and 0.16 ns on the routed layout.
set BALANCE_CLOCKS    {dclk}
set BALANCE_WINDOW    0.30
set BALANCE_STEP      0.25
set BALANCE_BUFFER    sky130_fd_sc_hd__clkbuf_4

# Skew schedule (clocking document, section 2): name, clock, kind of pins,
# plain pin patterns, target offset from the mean flop arrival in ns.
# "macro" names SRAM clock pins, "capture" the flops within CAPTURE_DEPTH
# cells of the SRAM outputs named.
set SKEW_SCHEDULE {
  {fifo_read       mclk  macro    {*u_wfifo.u_ram*.u_macro/clk1}                      -0.15}
  {segtab_clock    mclk  macro    {*u_segtab.u_macro/clk0 *u_segtab.u_macro/clk1}      -0.15}
  {fifo_capture    mclk  capture  {*u_wfifo.u_ram*.u_macro/dout1*}                     +0.10}
  {segtab_capture  mclk  capture  {*u_segtab.u_macro/dout1*}                           +0.10}
  {fifo_write      aclk  macro    {*u_wfifo.u_ram*.u_macro/clk0}                       0.00}
}
set CAPTURE_DEPTH           2
set REPAIR_BUFFER_CELLS     {sky130_fd_sc_hd__buf_* sky130_fd_sc_hd__inv_* sky130_fd_sc_hd__clkbuf_*}
# Each offset is aimed at ss at the middle of the range that meets its
# target within 0.15 ns at both corners, with tree delays 2.7 times larger
# at ss than at ff (layout r46: mean mclk arrival 3.707 ns at ss, 1.353 ns
# at ff)
set SCHEDULE_WINDOW         0.15
set SCHEDULE_CORNER_RATIO   2.7
# Sizes from the latest to the earliest. An SRAM pin's own buffer drives
# only the short wire from the halo's edge to the pin, so the smallest
# sizes and the kit's clock delay cells serve; the step from
# clkdlybuf4s50_1 to clkdlybuf4s25_1 is 0.35 ns at ss (r65), the others
# 0.02 to 0.15 ns. The branch buffer drives the long wire into the field:
# no clkbuf_4 there, which gave 1.74 ns of slew at ss in sign-off (r44).
set SCHEDULE_PIN_SIZES      {sky130_fd_sc_hd__clkdlybuf4s50_1 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
# A capture group's buffer drives up to a dozen flops, whose clock pins may
# see at most 150 ps of slew at tt: clkbuf_4 is the weakest that keeps it
# (the weakest sizes gave up to 315 ps on r68)
set SCHEDULE_CAPTURE_SIZES  {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set SCHEDULE_BRANCH_CELL    sky130_fd_sc_hd__clkbuf_16
set SCHEDULE_BUFFER_DELAY   0.30
set SCHEDULE_WIRE_DELAY     0.0006
set SCHEDULE_ROUNDS         20
set SCHEDULE_MOVES          3
# A capture group hangs on its own leaf net or the net above it (the trim
# on the routed layout may move it up once more); higher up, the capture
# groups' loads slowed the trunk (the mean mclk arrival rose by 2.7 ns,
# run record 007)
set SCHEDULE_CAPTURE_LEVELS 2
set SCHEDULE_TOLERANCE      0.05

# ==========================================================================
# 8 Repair after the tree
# ==========================================================================
# Hold repair adds buffers only up to the budget of the clocking document
# (8 % of the standard-cell area); the margin covers the difference
# between placement estimates and sign-off's extracted wires. At 0.05 ns,
# 45 input paths from dfi0_rddata missed hold at ff in sign-off by up to
# 17 ps (run r35), where the flow's own extraction showed +30 ps.
# (SETUP_MARGIN: in the outline's file)
set HOLD_MARGIN          0.10
set HOLD_BUFFER_PERCENT  8

# On extracted wires the ECO round repairs hold to zero slack: at 0.05 ns
# it added 400 cells, and the detailed route of the changes did not close
set ECO_HOLD_MARGIN      0.0

# Slew and load limits held with margin: wires to SRAM pins in the field
# run long, and on the routed layout 134 pins broke the 1.5 ns limit
set REPAIR_SLEW_MARGIN   30
set REPAIR_CAP_MARGIN    20

# Loads a net may drive after repair. Without a bound one scan_en buffer
# drove 200 scan-enable pins (1.25 pF), which sign-off read at 2.37 ns of
# slew at ss (layout r43); the constraints set no fanout limit of their own.
set REPAIR_MAX_FANOUT    40

# ECO: nets still over the slew limit whose loads lie further than this
# from their driver get a buffer halfway
set SLEW_SPLIT_LENGTH    400.0
set SLEW_BUFFER          sky130_fd_sc_hd__buf_8
set SLEW_DRIVER          sky130_fd_sc_hd__buf_16

# ==========================================================================
# 9 Global route to 11 finish
# ==========================================================================
# Clocks on met3 and met4, away from the cells' pins. The adjustments hold
# back capacity for the detailed router, most on met1, which the cells'
# pins and rails crowd.
set CLOCK_BOTTOM        met3
set ROUTE_ADJUSTMENT    {met1 0.20 met2 0.20 met3 0.20 met4 0.20}
set ANTENNA_MARGIN      30
set ANTENNA_ITERATIONS  5
set ROUTE_END_ITERATION 64

# ==========================================================================
# 12 Skew-schedule trim on the routed parasitics
# ==========================================================================
# Each round times all scheduled groups at both corners (about 20 s) and
# steps each missing group's buffer by one size; five sizes bound a group
# to four steps, so eight rounds leave room for a step back.
set TRIM_ROUNDS         8
# The rounds keep each group this far inside its window: the route and
# extraction after them moved a capture group by 7 ps (r72)
set TRIM_GUARD          0.02
# An extra cell ahead of a group's own buffer: for an SRAM pin that swings
# across the 0.35 ns step between clkdlybuf4s25_1 and clkdlybuf4s50_1
# (clkbuf_1, about 0.27 ns at ss), and for a capture group still early at
# clkbuf_4 (clkbuf_2, which drives only the group's buffer)
set SCHEDULE_PIN_EXTRA      sky130_fd_sc_hd__clkbuf_1
# Flops' clock-pin slew at ss above which their driver takes the next size,
# and the sizes. Sign-off's 150 ps at tt was about 0.26 ns at ss on r70,
# but a leaf clkbuf_16 at 0.239 ns at ss gave 151 ps at tt on r106.
set CLOCK_PIN_SLEW          0.235
set CLOCK_DRIVER_SIZES [dict create \
  sky130_fd_sc_hd__clkbuf_1   sky130_fd_sc_hd__clkbuf_2 \
  sky130_fd_sc_hd__clkbuf_2   sky130_fd_sc_hd__clkbuf_4 \
  sky130_fd_sc_hd__clkbuf_4   sky130_fd_sc_hd__clkbuf_8 \
  sky130_fd_sc_hd__clkbuf_8   sky130_fd_sc_hd__clkbuf_16 \
  sky130_fd_sc_hd__sdlclkp_1  sky130_fd_sc_hd__sdlclkp_2 \
  sky130_fd_sc_hd__sdlclkp_2  sky130_fd_sc_hd__sdlclkp_4]
set SCHEDULE_CAPTURE_EXTRA  sky130_fd_sc_hd__clkbuf_2
set FILL_CELLS          {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}

# li1 pin ports that the platform's cell LEF gives without the mcon that
# the cell's GDS draws in them, joining them to the pin's met1 strap:
# master, pin, li1 port rectangle, mcon (um). The detailed route stage
# adds each mcon to its master as an obstruction. Without it the router
# put its own li1-to-met1 via on that port of 10 set flops, 0.04 to
# 0.045 um over the cell's mcon, and each pair merged into one cut 0.295
# to 0.30 um long (the kit's rule ct.1_b: mcon at most 0.17 um long).
set PIN_CUTS {
  {sky130_fd_sc_hd__sdfstp_1  SET_B  {6.640 1.445 7.065 1.765}  {6.640 1.445 6.810 1.615}}
  {sky130_fd_sc_hd__sdfstp_2  SET_B  {6.640 1.445 7.065 1.765}  {6.640 1.445 6.810 1.615}}
  {sky130_fd_sc_hd__sdfstp_4  SET_B  {6.640 1.445 7.065 1.765}  {6.640 1.445 6.810 1.615}}
  {sky130_fd_sc_hd__sdfsbp_1  SET_B  {6.640 1.445 7.015 1.765}  {6.640 1.445 6.810 1.615}}
  {sky130_fd_sc_hd__sdfsbp_2  SET_B  {6.640 1.445 7.065 1.765}  {6.640 1.445 6.810 1.615}}
  {sky130_fd_sc_hd__dlclkp_2  CLK    {5.210 1.105 5.485 1.435}  {5.210 1.105 5.380 1.275}}
}

# ==========================================================================
# Targets held by scripts/check_floorplan.py
# ==========================================================================
# Utilisation and aspect bounds: in the outline's file

# Worst setup slack at placement, ss corner: 5 % of each period
set SLACK_TARGETS {
  {mclk  -0.60}
  {aclk  -0.80}
  {dclk  -1.00}
}
