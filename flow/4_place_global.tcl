# ==========================================================================
# 4_place_global.tcl : timing-driven global placement
# ==========================================================================
# Reads 3_scan_swap.odb. Writes 4_place_global.odb/.def and the slack of
# each clock at this point (4_place_global.timing.rpt), with parasitics
# estimated from the placement at the slow corner.

source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan_swap

set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING

global_placement -timing_driven -density $PLACE_DENSITY -overflow $PLACE_OVERFLOW \
  -random_seed $PLACE_SEED

estimate_parasitics -placement
report_clock_slacks 4_place_global

save_stage 4_place_global
