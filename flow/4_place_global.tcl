# ==========================================================================
# 4_place_global.tcl : timing-driven global placement
# ==========================================================================
# Reads 3_scan_swap.odb. Writes 4_place_global.odb/.def and the slack of
# each clock at this point (4_place_global.timing.rpt), with parasitics
# estimated from the placement at the slow corner. Ports get their buffers
# first.

source [file join [file dirname [info script]] common.tcl]
open_stage 3_scan_swap

set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING

# A buffer at every port that switches. The port buffering leaves out the
# inputs held by case analysis and rst_n: those in CASE_PORTS get one by
# hand unless every load is a buffer already, and scan_en its tree in the
# detailed placement stage. The scan inputs are buffered when the chains
# are stitched.
buffer_ports -inputs -outputs

proc only_buffers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match *__buf_* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

foreach name $CASE_PORTS {
  set net [[[block] findBTerm $name] getNet]
  if {$net ne "NULL" && ![only_buffers $net]} {
    insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [$net getName]] \
      -buffer_name port_$name -net_name port_$name
  }
}

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY -overflow $PLACE_OVERFLOW \
  -random_seed $PLACE_SEED

estimate_parasitics -placement
report_clock_slacks 4_place_global

save_stage 4_place_global
