# ==========================================================================
# 10_route_detail.tcl : detailed route on the global guides
# ==========================================================================
# Reads 9_route_global.odb and 9_route_global.guide. Writes
# 10_route_detail.odb/.def and 10_route_detail.drc.rpt, the violations
# left at the end. The router also cures antenna violations that the
# global route's diodes left. Before the route, the mcons that the cell
# LEF leaves out of some li1 pin ports (PIN_CUTS) become obstructions of
# their masters, and the database keeps them for the later stages.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 9_route_global

read_guides $OUT/9_route_global.guide
add_pin_cuts
detailed_route -output_drc $OUT/10_route_detail.drc.rpt \
  -bottom_routing_layer $SIGNAL_BOTTOM -top_routing_layer $SIGNAL_TOP \
  -droute_end_iter $ROUTE_END_ITERATION -verbose 1

# Violations left, by the router's own check
set violations 0
if {[file exists $OUT/10_route_detail.drc.rpt]} {
  set file [open $OUT/10_route_detail.drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "ROUTE violations $violations"

save_stage 10_route_detail
