# ==========================================================================
# power_ratio.tcl : power of each instance over one activity window
# ==========================================================================
# Reads the layout's DEF (POWER_DEF), the typical-corner Liberty of the
# cells (tt_025C_1v80) and of the SRAMs (their only view), the technology
# and cell LEFs, the functional constraints and one window's activity dump
# (POWER_VCD, pins named inst/PIN under scope valerian_amc). Extracts the
# routed wires with the kit's nominal rules when POWER_EXTRACT is 1, so
# that switching power counts the layout's wire capacitance.
# Writes POWER_OUT.tsv (instance, cell, internal, switching, leakage and
# total power in W), POWER_OUT.summary (the design's power groups and the
# count of driver pins by the origin of their activity) and
# POWER_OUT.origins (each driver pin whose activity is not the dump's).
# scripts/power_ratio.py runs it once for each window and adds up.

source [file join [file dirname [info script]] settings.tcl]

foreach name {POWER_DEF POWER_VCD POWER_OUT POWER_EXTRACT POWER_THREADS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}

# ==========================================================================
# Design at the typical corner
# ==========================================================================
proc read_design {} {
  global SC_LIB_DIR SRAM_CELLS SRAM_VIEWS TECH_LEF SC_LEF
  read_liberty $SC_LIB_DIR/sky130_fd_sc_hd__tt_025C_1v80.lib
  foreach cell $SRAM_CELLS {
    read_liberty $SRAM_VIEWS/${cell}_TT_1p8V_25C.lib
  }
  read_lef $TECH_LEF
  read_lef $SC_LEF
  foreach cell $SRAM_CELLS {
    read_lef $SRAM_VIEWS/$cell.lef
  }
  read_def $::env(POWER_DEF)
}

# The clock trees are built, so the constraints propagate the clocks
proc read_constraints {} {
  global SDC_FILE
  set ::clock_tree_built 1
  read_sdc $SDC_FILE
}

# Routed wires at the nominal extraction rules
proc extract_nominal {} {
  global RC_RULES_DIR
  set rules $RC_RULES_DIR/rules.openrcx.sky130A.nom.calibre
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
}

# ==========================================================================
# Activity and its coverage
# ==========================================================================
# A pin's net, or "" for an open pin, for which the timer gives NULL
proc net_name {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return ""
  }
  return [get_full_name $net]
}

# Origin of each connected driver pin's activity: vcd (the dump), clock
# (the clock's own rate), unknown (no transition, or nothing known), or an
# estimate (propagated, input, default); pins of other origins than vcd
# are listed for the summary to judge. An open output (a spare cell's)
# drives no net and is left out.
proc annotation_counts {path} {
  set counts [dict create]
  set file [open $path w]
  foreach pin [get_pins -hierarchical * -filter "direction==output"] {
    if {[net_name $pin] eq ""} {
      continue
    }
    set origin [lindex [get_property $pin activity] 2]
    dict incr counts $origin
    if {$origin ne "vcd"} {
      puts $file "[get_full_name $pin] $origin"
    }
  }
  close $file
  return $counts
}

# ==========================================================================
# Power by instance
# ==========================================================================
proc write_instance_power {path} {
  set scene [sta::cmd_scene]
  set file [open $path w]
  puts $file "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
  foreach inst [get_cells *] {
    set cell [get_property $inst ref_name]
    lassign [sta::instance_power $inst $scene] internal switching leakage total
    puts $file [join [list [get_full_name $inst] $cell $internal $switching $leakage $total] "\t"]
  }
  close $file
}

proc write_summary {path counts} {
  set file [open $path w]
  dict for {origin count} $counts {
    puts $file "driver_pins $origin $count"
  }
  puts $file "design_power [sta::design_power [sta::cmd_scene]]"
  close $file
}

# ==========================================================================
# Run
# ==========================================================================
set_thread_count $::env(POWER_THREADS)
read_design
read_constraints
if {$::env(POWER_EXTRACT)} {
  extract_nominal
}
read_vcd -scope valerian_amc $::env(POWER_VCD)
report_activity_annotation
report_power
write_instance_power $::env(POWER_OUT).tsv
write_summary $::env(POWER_OUT).summary [annotation_counts $::env(POWER_OUT).origins]
