# ==========================================================================
# 2_pdn.tcl : taps, rails, straps and the SRAM supply connections
# ==========================================================================
# Reads 1_floorplan.odb. Writes 2_pdn.odb/.def. The grid is met1 rails
# under the rows, met4 straps between the macros, and met5 straps over the
# whole core, SRAMs included, where they land on the met4 sides of the
# SRAMs' supply rings (vccd1, vssd1).

source [file join [file dirname [info script]] common.tcl]
open_stage 1_floorplan

# Supply nets of every cell and macro
add_global_connection -net $POWER_NET  -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net $POWER_NET  -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net $POWER_NET  -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net $GROUND_NET -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net $GROUND_NET -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net $GROUND_NET -inst_pattern .* -pin_pattern {^vssd1$}
set_voltage_domain -name CORE -power $POWER_NET -ground $GROUND_NET

# Taps. The rows were cut at the macro halos in the floorplan, so no halo
# is given here: with one, the rows between the north halo and the core
# edge were cut again.
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL \
  -halo_width_x 0 -halo_width_y 0
global_connect

# Core grid; its met5 straps are the block's supply pins
define_pdn_grid -name core_grid -voltage_domains CORE -pins met5
add_pdn_stripe -grid core_grid -layer met1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $MET4_WIDTH \
  -pitch $MET4_PITCH -offset $MET4_OFFSET
add_pdn_stripe -grid core_grid -layer met5 -width $MET5_WIDTH \
  -pitch $MET5_PITCH -offset $MET5_OFFSET
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# SRAM grid: vias from the core's met5 straps down to the met4 sides of
# each ring. The SRAMs have no met5, so the core's straps cross them; a
# strap set of the SRAM grid's own was left cut off from the core's.
define_pdn_grid -name sram_grid -macro -cells $SRAM_CELLS -voltage_domains CORE \
  -halo $MACRO_GRID_HALO -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

pdngen
check_power_grid -net $POWER_NET
check_power_grid -net $GROUND_NET

save_stage 2_pdn
