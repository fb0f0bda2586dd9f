# ==========================================================================
# common.tcl : procedures shared by the layout stages
# ==========================================================================
# Each stage reads the database of the stage before it and writes its own
# .odb (for the next stage) and .def (for other tools, which cannot read the
# router's .odb). Liberty and constraints are not kept in the database, so
# every stage reads them again.

source [file join [file dirname [info script]] settings.tcl]

# SRAM views made by make kit-views
proc sram_view {cell suffix} {
  global SRAM_VIEWS
  set path $SRAM_VIEWS/$cell$suffix
  if {![file exists $path]} {
    error "SRAM view not found: $path (make kit-views)"
  }
  return $path
}

proc read_libraries {} {
  global SLOW_LIB SRAM_CELLS
  read_liberty $SLOW_LIB
  foreach cell $SRAM_CELLS {
    read_liberty [sram_view $cell _TT_1p8V_25C.lib]
  }
}

proc read_constraints {} {
  global SDC_FILE PLATFORM DONT_USE
  if {![file exists $SDC_FILE]} {
    error "constraints not found: $SDC_FILE"
  }
  read_sdc $SDC_FILE
  source $PLATFORM/setRC.tcl
  set_dont_use $DONT_USE
}

# Start a stage from the database of an earlier one
proc open_stage {previous} {
  global OUT THREADS STAGE_START
  set STAGE_START [clock seconds]
  set_thread_count $THREADS
  read_libraries
  read_db $OUT/$previous.odb
  read_constraints
  set_signal_layers
}

# Signals on met1 to met4; met5 is the grid's alone
proc set_signal_layers {} {
  global SIGNAL_BOTTOM SIGNAL_TOP
  set_routing_layers -signal $SIGNAL_BOTTOM-$SIGNAL_TOP
}

# Save the stage and log its run time
proc save_stage {name} {
  global OUT STAGE_START
  write_db  $OUT/$name.odb
  write_def $OUT/$name.def
  set seconds [expr {[clock seconds] - $STAGE_START}]
  set log [open $OUT/runtime.txt a]
  puts $log [format "%-16s %6d s" $name $seconds]
  close $log
  puts "STAGE $name done in $seconds s"
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Worst setup slack of each clock, with the worst path of each
proc report_clock_slacks {name} {
  global OUT SLACK_TARGETS
  set report $OUT/$name.timing.rpt
  set file [open $report w]
  foreach target $SLACK_TARGETS {
    lassign $target clock limit
    set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack \
                 -to [get_clocks $clock]]
    if {[llength $paths] == 0} {
      set slack none
    } else {
      set slack [format %.3f [get_property [lindex $paths 0] slack]]
    }
    set line "SLACK $clock worst $slack target $limit"
    puts $line
    puts $file $line
  }
  close $file
  foreach target $SLACK_TARGETS {
    set clock [lindex $target 0]
    report_checks -path_delay max -group_path_count 3 -sort_by_slack \
      -fields {fanout cap slew} -to [get_clocks $clock] -digits 3 >> $report
  }
  report_tns >> $report
  report_design_area
}
