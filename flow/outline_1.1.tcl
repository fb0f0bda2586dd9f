# ==========================================================================
# outline_1.1.tcl : release 1.1 outline, about 3:2
# ==========================================================================
# Sourced by settings.tcl when OUTLINE is 1.1 (floorplan document,
# section 9). The readback moves from the south band into a strip east of
# the macro field, which mirrors the west strip.

# Core: west strip, field with halos and east strip across; south band,
# field with halos and a buffer strip up. Each logic band is sized at
# BAND_UTIL from its units' synthesised area; with the field's three
# buffer strips, empty at the floorplan, the whole comes to 45.1 %.
set CORE_SITES        5476
set CORE_ROWS         598
set FIELD_EAST_GAP    170.0
set FIELD_SOUTH_BAND  162.5

# East strip: rows from the field's east halo to the core's east edge.
# North of the field no band of rows stands: the 30 um halo carries the
# north row's write buses from the west strip (about 100 signals), and a
# strip of STRIP_ROWS rows above it, as in the row channels, holds the
# buffers of the north faces' pins.
set EAST_STRIP        1
set NORTH_ROUTING     1

# Band sizing: units by instance prefix
set BAND_UTIL         47.0
set BAND_UNITS {
  {south  {u_ch0.u_sched u_ch0.u_dfi u_ch0.u_wfifo u_ch1.u_sched u_ch1.u_dfi u_ch1.u_wfifo}}
  {west   {u_ingress u_evfifo u_rec u_regs u_regport u_rst_sync u_cg_}}
  {east   {u_rb}}
}

# Readback: its mclk side in the east strip above the south band, its
# dclk output registers at the strip's north end under the rb_* pins
set READBACK_SIDE          east
set READBACK_UNIT          u_rb
set READBACK_OUT_CLOCK     dclk
set READBACK_REGION_TYPE   INCLUSIVE
set READBACK_DCLK_DEPTH    60.0

# Both write FIFOs' logic in the west strip beside the ingress, as on
# layout r76. Left free, channel 1's (its aclk write pointer among it)
# went to the south band's middle, 900 um from the aclk pin, and the aclk
# tree reached 3.0 to 3.5 ns of insertion at ss (runs r77 to r80). The
# register file is left free: held at the strip's north end under the
# pins, its outputs ran down the strip to the schedulers and global
# routing overflowed 4,065 tracks (run r83); free, it stands beside the
# schedulers. The register port's own registers are held at the strip's
# north end, the rows nearest the reg_* pins (floorplan document,
# section 10).
set UNIT_REGIONS {
  {write_fifos    west  0.45 0.75  {u_ch0.u_wfifo u_ch1.u_wfifo}}
  {register_port  west  0.95 1.00  {u_regport}}
}

# Pins and pin order of release 1.1 (layout r97), which revision B keeps:
# the chip's top level joins the same pins. The file draws each pin's
# shape in database units (flow/pins_1.1.txt, written by
# scripts/pin_list.py from r97's routed DEF); the edges below still bound
# them in the floorplan check.
set PIN_FILE [file join [file dirname [info script]] pins_1.1.txt]

# Edge, span along the edge as fractions of the core's side, port patterns
set PIN_EDGES {
  {left    0.00 1.00  {aclk samp_* trig_*}}
  {bottom  0.49 0.51  {mclk}}
  {bottom  0.00 0.50  {dfi0_*}}
  {bottom  0.50 1.00  {dfi1_*}}
  {top     0.00 0.30  {reg_* rst_n scan_* test_mode}}
  {top     0.86 1.00  {dclk rb_*}}
}

# Bounds of the floorplan check: 46 % +/- 1 point, an aspect of 1.45 to
# 1.55 : 1 for the specification's rectangle of about 3:2
set UTIL_FLOORPLAN_MIN  45.0
set UTIL_FLOORPLAN_MAX  47.0
set UTIL_PLACED_MAX     60.0
set ASPECT_MIN          1.45
set ASPECT_MAX          1.55

# Trunk under the datapath gate. Five loads a driver: at four, 45 taps
# took three levels of drivers, the middle one over a 1,500 um net
# (1.3 ns at ss), and the latest register came at 3.74 ns (run r93);
# 43 taps took two levels and 3.20 ns (run r91).
set TRUNK_GATES          {u_cg_mdp.u_icg}
set TRUNK_FANOUT         5

# Trunk registers more than this above the south band are far, and get
# copies of the gate on the free tree. Channel 0's SRAM read lanes stand
# in the west strip beside ram[1] and ram[2], up to 1,010 um above the
# band: on copies of the gate they came 0.4 ns after the trunk's
# registers at ss (runs r77, r81). The trunk takes every register of
# its gate, and its subtree balance evens them out.
set TRUNK_FAR_HEIGHT    1500.0

# Rounds of the balance of the trunk's own subtrees, and the window below
# the late subtrees within which a subtree needs no delay buffer
# (clocking document)
set TRUNK_SUBTREE_ROUNDS 3
set TRUNK_SUBTREE_WINDOW 0.15

# The balance and schedule steps of the clock-tree stage time on global
# routes, not on placement estimates (clocking document)
set BALANCE_ROUTES       1

# Domain balance in the trim stage, on the extracted wires at ss: the aim
# for skew and insertion delay, with 0.15 ns of margin to the limits of
# 0.6 and 3.5 ns for the route and extraction that follow; the delay that
# one step may add at most; pad sizes from the fastest
set TRIM_BALANCE_CLOCKS  {mclk}
set TRIM_BALANCE_ROUNDS  8
set TRIM_SKEW_AIM        0.45
set TRIM_INSERTION_AIM   3.35
set TRIM_PAD_STEP        0.25
set TRIM_PAD_SIZES       {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2}

# Trim: an SRAM pin late at its fastest size moves its branch up a level,
# and one early at its slowest takes an extra cell; a group takes two
# extra cells at most. The branches of the field's middle and north rows
# run up to 700 um from their taps, and their routed delay came up to
# 0.21 ns later than the clock-tree stage's estimate (run r85).
set TRIM_SRAM_PIN_MOVES  1
set TRIM_EXTRA_LIMIT     2

# Trim passes, each with its route and extraction
set TRIM_PASSES          5

# Scan chains end at the end nearer their scan output pin. The scan pins
# stand at the north edge's west end; a chain's far end may lie in the
# south band 2,000 um away, and the functional mode times the path from
# its last flop to scan_out with the output budget of 55 %: with chains
# that started near scan_in, scan_out[2] kept 0.001 ns at ss (run r91).
# The input side has the clock's insertion delay in hand.
set SCAN_END_AT_OUTPUT   1

# Slew bound at ss on the SRAM clock pins in the trim: the constraints'
# 1.5 ns with margin for sign-off's own extraction
set TRIM_PIN_SLEW        1.20

# Setup repair after the tree with a margin: on this outline the routed
# slack came up to 0.32 ns below the repair's placement estimate, on the
# record manager's and the refresh counter's long paths (run r93)
set SETUP_MARGIN         0.30

# Slack that the trim's balance leaves on the paths of the subtrees it
# moves, beyond the step itself
set TRIM_SLACK_GUARD     0.10

# Port buffers are held through the setup repairs (common procedures,
# hold_port_buffers)
set PORT_BUFFER_KEEP     1

# Slew bound at ss on a capture group's flops when the trim steps its
# buffer: the clock-pin bound of the slew step (CLOCK_PIN_SLEW)
set TRIM_CAPTURE_SLEW    0.235

# A clock driver at its largest size over the slew bound: a buffer beside
# each flop over the bound (the trim's clock-pin slew step)
set TRIM_PIN_BUFFER      sky130_fd_sc_hd__clkbuf_8
