# ==========================================================================
# report_timing.tcl : worst slack per clock, mode and corner of a stage
# ==========================================================================
# Reads build/pnr/$REPORT_STAGE.odb with the slow (ss_100C_1v60) and fast
# (ff_n40C_1v95) cell libraries as two corners and the constraints of
# $REPORT_MODE (func or shift), estimates parasitics from the placement and
# writes build/pnr/$REPORT_STAGE.$REPORT_MODE.slack.rpt: one line a clock
# and corner with the worst setup and hold slack, then the worst paths.
# The SRAMs have a typical view only, which serves both corners.

source [file join [file dirname [info script]] settings.tcl]

set stage   $::env(REPORT_STAGE)
set mode    $::env(REPORT_MODE)
set fast_lib $SC_LIB_DIR/sky130_fd_sc_hd__ff_n40C_1v95.lib
set report  $OUT/$stage.$mode.slack.rpt

set_thread_count $THREADS
define_corners ss ff
read_liberty -corner ss $SLOW_LIB
read_liberty -corner ff $fast_lib
foreach cell $SRAM_CELLS {
  read_liberty -corner ss $SRAM_VIEWS/${cell}_TT_1p8V_25C.lib
  read_liberty -corner ff $SRAM_VIEWS/${cell}_TT_1p8V_25C.lib
}
read_db $OUT/$stage.odb
read_sdc $ROOT/constraints/valerian_amc_$mode.sdc
source $PLATFORM/setRC.tcl
estimate_parasitics -placement

# Worst slack of one clock at one corner, or "none" without paths
proc worst_slack {clock corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner \
               -group_path_count 1 -sort_by_slack -to [get_clocks $clock]]
  if {[llength $paths] == 0} {
    return none
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set file [open $report w]
foreach clock {mclk aclk dclk} {
  foreach corner {ss ff} {
    set setup [worst_slack $clock $corner max]
    set hold  [worst_slack $clock $corner min]
    set line [format "SLACK %-5s %-4s %-2s setup %8s hold %8s" $mode $clock $corner $setup $hold]
    puts $line
    puts $file $line
  }
}
close $file

# Worst setup path of each clock at ss
foreach clock {mclk aclk dclk} {
  report_checks -path_delay max -corner ss -group_path_count 1 \
    -sort_by_slack -to [get_clocks $clock] -digits 3 >> $report
}

foreach corner {ss ff} {
  report_checks -path_delay max -corner $corner -group_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
  report_checks -path_delay min -corner $corner -group_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 >> $report
}
