# ==========================================================================
# regport_slack.tcl : register port path slack on a routed layout
# ==========================================================================
# Run in the router, one corner a session:
#
#   REGPORT_DB=build/pnr/13_eco.odb REGPORT_SPEF=build/pnr/13_eco.ss.spef \
#   [REGPORT_CORNER=ss] ROUTER -exit scripts/regport_slack.tcl
#
# Reads the database, the corner's Liberty, the functional constraints and
# the corner's extracted parasitics, and prints the worst setup slack of
# the register port's four path sets (floorplan document, section 10) and
# of mclk as a whole. Exits 1 on an input it cannot read or a set with no
# path.

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {REGPORT_DB REGPORT_SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "REGPORT FAIL: $name is not set or names no file"
    exit 1
  }
}
set corner ss
if {[info exists ::env(REGPORT_CORNER)]} { set corner $::env(REGPORT_CORNER) }

open_corner_layout $corner $::env(REGPORT_DB)
read_spef $::env(REGPORT_SPEF)

set report [file rootname $::env(REGPORT_SPEF)].regport.txt
close [open $report w]
if {[catch {report_register_port $report} message]} {
  puts "REGPORT FAIL: $message"
  exit 1
}
set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -to [get_clocks mclk]]
puts [format "SLACK mclk worst %.3f" [get_property [lindex $paths 0] slack]]
exit 0
