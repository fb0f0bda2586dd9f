# ==========================================================================
# clock_report.tcl : skew, insertion delay and scheduled offsets
# ==========================================================================
# Run in the router, one corner a session, since a session with several
# corners mixes their latencies:
#
#   CLOCK_REPORT_DB=build/pnr/12_trim.odb CLOCK_REPORT_CORNER=ss \
#   [CLOCK_REPORT_SPEF=build/pnr/12_trim.ss.spef] ROUTER -exit scripts/clock_report.tcl
#
# Reads the database, that corner's Liberty, the functional constraints and,
# if given, that corner's extracted parasitics (else placement estimates).
# For each clock it gives the skew of the flops outside the skew schedule,
# the insertion delay of every sink, and each scheduled group's offset from
# the mean flop arrival against its target. Prints CLOCK REPORT PASS or
# FAIL and exits 1 on any miss or on an input it cannot read.
#
# The scheduled pins are those of the schedule's own query (schedule_pins),
# as the clock-tree and trim stages take them, whatever buffer drives them
# now: the trim may take a capture group's buffer away and hang its flops
# on a clock gate (r76). Each is judged in its group and left out of the
# mean and of the skew.

source [file join [file dirname [info script]] .. flow common.tcl]

# Limits of the clocking document, in ns
set SKEW_LIMIT       0.60
set INSERTION_LIMIT  3.50
set OFFSET_TOLERANCE 0.15

proc fail_input {message} {
  puts "CLOCK REPORT FAIL: $message"
  exit 1
}

# ==========================================================================
# Inputs
# ==========================================================================
foreach name {CLOCK_REPORT_DB CLOCK_REPORT_CORNER} {
  if {![info exists ::env($name)]} {
    fail_input "$name is not set"
  }
}
set corner $::env(CLOCK_REPORT_CORNER)
if {![dict exists $CORNERS $corner]} {
  fail_input "unknown corner $corner (known: [dict keys $CORNERS])"
}
if {![file exists $::env(CLOCK_REPORT_DB)]} {
  fail_input "no database $::env(CLOCK_REPORT_DB)"
}

open_corner_layout $corner $::env(CLOCK_REPORT_DB)
if {[info exists ::env(CLOCK_REPORT_SPEF)]} {
  read_spef $::env(CLOCK_REPORT_SPEF)
} else {
  set cap_scale [dict get $CORNER_CAP_SCALE $corner]
  set res_scale [dict get $CORNER_RES_SCALE $corner]
  foreach layer {li1 met1 met2 met3 met4 met5} {
    set_layer_rc -layer $layer -capacitance [expr {$cap_scale * [layer_value $layer capacitance]}] \
      -resistance [expr {$res_scale * [layer_value $layer resistance]}]
  }
  set_wire_rc -signal -layer met1
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
}

# ==========================================================================
# Sinks by clock
# ==========================================================================
set misses 0

proc check {ok line} {
  global misses
  if {$ok} {
    puts "PASS $line"
  } else {
    puts "FAIL $line"
    incr misses
  }
}

# Scheduled pins by the schedule's query. Those that hang on a net other
# than their group's own (sched_NAME_*) are listed with their driver.
proc driver_of {iterm} {
  set driver [net_driver [$iterm getNet]]
  if {$driver eq "NULL"} {
    return "no driver"
  }
  return "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"
}

array set scheduled {}
array set entry_pins {}
foreach entry $SKEW_SCHEDULE {
  lassign $entry name clock kind patterns target
  set names {}
  set elsewhere 0
  foreach iterm [schedule_pins $kind $patterns] {
    set pin [pin_name $iterm]
    lappend names $pin
    set scheduled($pin) 1
    if {[$iterm getNet] eq "NULL"} {
      fail_input "skew schedule $name: $pin has no net"
    }
    set net [[$iterm getNet] getName]
    if {![string match "sched_${name}_*" $net]} {
      incr elsewhere
      puts "SCHEDULE $name $pin on net $net, driver [driver_of $iterm]"
    }
  }
  if {[llength $names] == 0} {
    fail_input "skew schedule $name: no scheduled pin found"
  }
  set entry_pins($name) $names
  puts [format "SCHEDULE %-16s pins %4d, on another net than the group's own %d" \
          $name [llength $names] $elsewhere]
}

# Arrivals of the flops outside the schedule, and of every sink
array set free_arrivals {}
array set all_arrivals {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$iterm getNet] eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set is_clock_pin [expr {[$master isBlock] ? [string match clk* [$mterm getName]] \
                              : ([is_flop $inst] && [$mterm getName] eq "CLK")}]
    if {!$is_clock_pin} {
      continue
    }
    set name [pin_name $iterm]
    set clock [clock_of_pin $name]
    if {$clock eq ""} {
      continue
    }
    set value [arrival $name]
    lappend all_arrivals($clock) $value
    if {![info exists scheduled($name)] && ![$master isBlock]} {
      lappend free_arrivals($clock) $value
    }
  }
}

# ==========================================================================
# Skew and insertion
# ==========================================================================
array set mean {}
foreach clock {mclk aclk dclk} {
  if {![info exists free_arrivals($clock)]} {
    fail_input "no flop on $clock"
  }
  set values [lsort -real $free_arrivals($clock)]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  set mean($clock) [expr {$total / [llength $values]}]
  set skew [expr {[lindex $values end] - [lindex $values 0]}]
  set insertion [lindex [lsort -real $all_arrivals($clock)] end]
  puts [format "CLOCK %s %-5s flops %5d mean %.3f ns" $corner $clock [llength $values] $mean($clock)]
  check [expr {$skew <= $SKEW_LIMIT}] \
    [format "skew %s %-5s %.3f ns outside the schedule (at most %.2f)" $corner $clock $skew $SKEW_LIMIT]
  check [expr {$insertion <= $INSERTION_LIMIT}] \
    [format "insertion %s %-5s %.3f ns (at most %.2f)" $corner $clock $insertion $INSERTION_LIMIT]
}

# ==========================================================================
# Scheduled offsets
# ==========================================================================
foreach entry $SKEW_SCHEDULE {
  lassign $entry name clock kind patterns target
  set offsets {}
  foreach pin $entry_pins($name) {
    if {[clock_of_pin $pin] ne $clock} {
      fail_input "skew schedule $name: $pin is not on $clock"
    }
    lappend offsets [expr {[arrival $pin] - $mean($clock)}]
  }
  set offsets [lsort -real $offsets]
  set low [lindex $offsets 0]
  set high [lindex $offsets end]
  set worst [expr {max(abs($low - $target), abs($high - $target))}]
  check [expr {$worst <= $OFFSET_TOLERANCE}] \
    [format "offset %s %-16s %-5s pins %4d %+.3f to %+.3f ns, target %+.2f within %.2f" \
       $corner $name $clock [llength $offsets] $low $high $target $OFFSET_TOLERANCE]
}

if {$misses > 0} {
  puts "CLOCK REPORT FAIL ($misses missed)"
  exit 1
}
puts "CLOCK REPORT PASS"
exit 0
