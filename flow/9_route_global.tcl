# ==========================================================================
# 9_route_global.tcl : global route, antenna repair, route guides
# ==========================================================================
# Reads 8_repair.odb. Writes 9_route_global.odb/.def, the route guides
# (9_route_global.guide) for the detailed router, the congestion report
# (9_route_global.congestion.rpt) and 9_route_global.slack.rpt, the slack
# on the routes' parasitics. Antenna diodes are added where the routes
# break the ratio rules.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 8_repair

set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
set_routing_layers -signal $SIGNAL_BOTTOM-$SIGNAL_TOP -clock $CLOCK_BOTTOM-$SIGNAL_TOP

# Capacity held back on each layer for the detailed router
foreach {layer adjustment} $ROUTE_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Routes. Timing is not repaired on them: the buffers that such a repair
# added above the west column overflowed the second route (609 nets for
# 580 tracks); the routed layout is repaired in the ECO stage instead.
global_route -congestion_report_file $OUT/9_route_global.congestion.rpt -verbose

# Antennas
repair_antennas -ratio_margin $ANTENNA_MARGIN -iterations $ANTENNA_ITERATIONS
check_placement

estimate_parasitics -global_routing
report_corner_slacks 9_route_global
write_guides $OUT/9_route_global.guide
save_stage 9_route_global
