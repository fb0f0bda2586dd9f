# ==========================================================================
# 8_repair.tcl : post-tree repair of slew, setup and hold, both corners
# ==========================================================================
# Reads 7_cts.odb. Writes 8_repair.odb/.def, 8_repair.slack.rpt and
# 8_repair.hold_cells.txt, the cells that hold repair added, which the
# hold-buffer share counts. Setup and hold are repaired at ss (max RC) and
# ff (min RC) together, on placement estimates.

source [file join [file dirname [info script]] common.tcl]
open_stage_corners 7_cts

set_placement_padding -masters $TIE_CELL -left $TIE_PADDING -right $TIE_PADDING
estimate_parasitics -placement

# Slew, load and fanout; -case_ports takes in the scan_en tree, which the
# constraints hold by case analysis, lifted meanwhile (free_case_ports,
# then restore_case_ports)
free_case_ports
set_max_fanout $REPAIR_MAX_FANOUT [current_design]
repair_design -slew_margin $REPAIR_SLEW_MARGIN -cap_margin $REPAIR_CAP_MARGIN -case_ports
restore_case_ports
estimate_parasitics -placement

# Setup
set held_ports [hold_port_buffers]
repair_timing -setup -setup_margin $SETUP_MARGIN
release_cells $held_ports

# Hold, with the cells it adds listed
repair_hold_listed 8_repair $HOLD_MARGIN

# Legal placement
detailed_placement
check_placement
estimate_parasitics -placement

report_corner_slacks 8_repair
save_stage 8_repair
