# ==========================================================================
# eco_slack.tcl : setup slack through the pins that an ECO moves
# ==========================================================================
# Run in the router on the routed layout at ss:
#
#   ECO_DB=build/pnr/13_eco.odb ECO_SPEF=build/pnr/13_eco.ss.spef \
#   ECO_MAP=eco/guard_map.txt ECO_SLACK=OUT ROUTER -exit scripts/eco_slack.tcl
#
# Writes one line "SLACK INSTANCE/PIN NS" for each connect line of the map.

source [file join [file dirname [info script]] .. flow common.tcl]

foreach name {ECO_DB ECO_SPEF ECO_MAP} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "ECO SLACK FAIL: $name is not set or names no file"
    exit 1
  }
}
open_corner_layout ss $::env(ECO_DB)
read_spef $::env(ECO_SPEF)

set pins {}
set file [open $::env(ECO_MAP)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^connect\s+(\S+)\s+\S+} $line -> pin]} {
    lappend pins $pin
  }
}
close $file
if {[llength $pins] == 0} {
  puts "ECO SLACK FAIL: no connect line in $::env(ECO_MAP)"
  exit 1
}

set output [open $::env(ECO_SLACK) w]
foreach pin $pins {
  set found [get_pins -quiet $pin]
  if {[llength $found] == 0} {
    puts "ECO SLACK FAIL: no pin $pin"
    exit 1
  }
  set paths [find_timing_paths -path_delay max -through $found -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "ECO SLACK FAIL: no path through $pin"
    exit 1
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $output [format "SLACK %s %.3f" $pin $slack]
  puts [format "SLACK %s %.3f" $pin $slack]
}
close $output
exit 0
