# ==========================================================================
# outline_1.0.tcl : release 1.0 outline, 1.38 : 1
# ==========================================================================
# Sourced by settings.tcl when OUTLINE is 1.0. The settings of the
# outline that release 1.0 (layout r76) was signed off on, as they stood.

# Core 2,393.84 x 1,721.76 um, long side south: the macro field plus each
# band's depth from its units' synthesised area at 46 % (see the floorplan
# document), and a north band of 11.3 um. The die adds a margin of about
# 10 um for the pins: 2,414.08 x 1,743.52 um.
set CORE_SITES        5204
set CORE_ROWS         633
set FIELD_EAST_GAP    35.0
set FIELD_SOUTH_BAND  251.1

# No strip east of the field, and a north band of rows over the field
set EAST_STRIP        0
set NORTH_ROUTING     0

# Band sizing: units by instance prefix
set BAND_UTIL         46.0
set BAND_UNITS {
  {south  {u_ch0.u_sched u_ch0.u_dfi u_ch0.u_wfifo u_ch1.u_sched u_ch1.u_dfi u_ch1.u_wfifo u_rb}}
  {west   {u_ingress u_evfifo u_rec u_regs u_rst_sync u_cg_}}
  {north  {}}
}

# Readback: its mclk side in a region of the south band between the two
# channels, its dclk output registers in the north band under the rb_*
# pins (from 0.30 of the north edge, as in PIN_EDGES). INCLUSIVE keeps the
# readback's cells in their box and lets the channels' SRAM capture flops
# and buffers stand there too.
set READBACK_SIDE          south
set READBACK_UNIT          u_rb
set READBACK_OUT_CLOCK     dclk
set READBACK_REGION_TYPE   INCLUSIVE
set READBACK_PIN_SPAN_FROM 0.30
set READBACK_UTIL          46.0
set READBACK_PIN_STRIP     80.0

# No unit region but the readback's
set UNIT_REGIONS {}

# Edge, span along the edge as fractions of the core's side, port patterns
set PIN_EDGES {
  {left    0.00 1.00  {aclk samp_* trig_*}}
  {bottom  0.49 0.51  {mclk}}
  {bottom  0.00 0.50  {dfi0_*}}
  {bottom  0.50 1.00  {dfi1_*}}
  {top     0.00 0.30  {reg_* rst_n scan_* test_mode}}
  {top     0.30 1.00  {dclk rb_*}}
}

# Bounds of the floorplan check as release 1.0 was signed off: its
# utilisation of 44.2 % passed a window of 44 to 48 %, and its aspect of
# 1.38 : 1 is the deviation that release 1.1 removes
set UTIL_FLOORPLAN_MIN  44.0
set UTIL_FLOORPLAN_MAX  48.0
set UTIL_PLACED_MAX     60.0
set ASPECT_MIN          1.35
set ASPECT_MAX          1.55

# Clock trunk under the datapath gate: registers above the south band are
# far, and get copies of the gate; the trunk's own subtrees are not
# balanced against each other, and the balance steps time on placement
# estimates
set TRUNK_GATES          {u_cg_mdp.u_icg}
set TRUNK_FANOUT         4
set TRUNK_FAR_HEIGHT     0.0
set TRUNK_SUBTREE_ROUNDS 0
set TRUNK_SUBTREE_WINDOW 0.20
set BALANCE_ROUTES       0

# No domain balance in the trim stage
set TRIM_BALANCE_CLOCKS  {}
set TRIM_BALANCE_ROUNDS  0
set TRIM_SKEW_AIM        0.60
set TRIM_INSERTION_AIM   3.50
set TRIM_PAD_STEP        0.25
set TRIM_PAD_SIZES       {}

# Trim: an SRAM pin's branch does not move, and a group takes one extra
# cell at most
set TRIM_SRAM_PIN_MOVES  0
set TRIM_EXTRA_LIMIT     1
set TRIM_PASSES          1

# Scan chains start at the end nearer their scan input pin
set SCAN_END_AT_OUTPUT   0

# No slew bound on the SRAM clock pins in the trim
set TRIM_PIN_SLEW        1e9

# Setup repair after the tree without margin
set SETUP_MARGIN         0.0
set TRIM_SLACK_GUARD     0.10

# Port buffers are not held through the setup repair
set PORT_BUFFER_KEEP     0
set TRIM_CAPTURE_SLEW    1e9

# A clock driver at its largest size over the slew bound gets a copy
set TRIM_PIN_BUFFER      ""
