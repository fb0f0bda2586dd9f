# ==========================================================================
# settings.tcl : layout stage settings, floorplan to detailed placement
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
# Core 2,386.02 x 1,694.56 um, long side south: the macro field plus each
# band's depth from its units' synthesised area at 46 % (see the floorplan
# document). The die adds a margin of about 10 um for the pins.
set SITE              unithd
set SITE_WIDTH        0.46
set ROW_HEIGHT        2.72
set CORE_SITES        5187
set CORE_ROWS         623
set DIE_MARGIN_SITES  22
set DIE_MARGIN_ROWS   4

# Macro field: 3 x 3 slots, columns west to east, rows south to north
set FIELD_CHANNEL     60.0
set FIELD_EAST_GAP    35.0
set FIELD_SOUTH_BAND  169.0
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

# Row pieces narrower than the tap distance get no tap: drop them
set ROW_MIN_WIDTH     14.0

# Soft blockages over the mouths of the channels: width beyond the channel
# on each side, and depth into the logic band
set MOUTH_WIDEN       20.0
set MOUTH_DEPTH       40.0

# Band sizing: units by instance prefix, and the utilisation they are sized at
set TARGET_UTIL       46.0
set BAND_UNITS {
  {south  {u_ch0.u_sched u_ch0.u_dfi u_ch0.u_wfifo u_ch1.u_sched u_ch1.u_dfi u_ch1.u_wfifo}}
  {west   {u_ingress u_evfifo u_rec u_regs u_rst_sync u_cg_}}
  {north  {u_rb}}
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

# Edge, span along the edge as fractions of the core's side, port patterns
set PIN_EDGES {
  {left    0.00 1.00  {aclk samp_* trig_*}}
  {bottom  0.40 0.60  {mclk}}
  {bottom  0.00 0.50  {dfi0_*}}
  {bottom  0.50 1.00  {dfi1_*}}
  {top     0.00 0.30  {reg_* rst_n scan_* test_mode}}
  {top     0.30 1.00  {dclk rb_*}}
}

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

# conb_1 beside some cells breaks the npc.2 rule: one site each side
set TIE_CELL          sky130_fd_sc_hd__conb_1
set TIE_PADDING       1

# ==========================================================================
# Targets held by scripts/check_floorplan.py
# ==========================================================================
# Utilisation is standard-cell area over the core less macros and halos.
# At the floorplan the synthesised cells sit at 46 %; scan, taps and the
# placement repair may add up to 10 points, and 68 % is the most that
# routed clean on met1 to met4 after the tree.
set UTIL_FLOORPLAN_MIN  44.0
set UTIL_FLOORPLAN_MAX  48.0
set UTIL_PLACED_MAX     60.0

# Worst setup slack at placement, ss corner: 5 % of each period
set SLACK_TARGETS {
  {mclk  -0.60}
  {aclk  -0.80}
  {dclk  -1.00}
}
