# ==========================================================================
# 11_finish.tcl : fill, final views, parasitics and GDS
# ==========================================================================
# Reads 10_route_detail.odb. Writes 11_finish.odb/.def, the final views
# (final.def, final.v, final.gds), each corner's extracted parasitics
# (11_finish.ss.spef, 11_finish.ff.spef) and 11_finish.slack.rpt. The
# database and DEF are written before extraction, which drops the
# router's patches.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 10_route_detail

# Fill
filler_placement $FILL_CELLS
global_connect
check_placement

# Final views
save_stage 11_finish
write_final_views

# ==========================================================================
# Parasitics and timing
# ==========================================================================
extract_corners 11_finish
report_corner_slacks 11_finish
