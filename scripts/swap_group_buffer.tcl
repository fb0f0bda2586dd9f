# ==========================================================================
# swap_group_buffer.tcl : one scheduled group's buffer, another cell
# ==========================================================================
# A bad input for the clock report. Run in the router:
#
#   SWAP_DB=build/pnr/12_trim.odb SWAP_GROUP=fifo_capture \
#   SWAP_CELL=sky130_fd_sc_hd__clkdlybuf4s50_1 SWAP_OUT=/elsewhere/swapped.odb \
#   [SWAP_BUFFER=NAME] ROUTER -exit scripts/swap_group_buffer.tcl
#
# Reads the database, finds the own buffers of the schedule entry's pins
# (the drivers of their sched_NAME_* nets), gives the first of them by name,
# or SWAP_BUFFER, the master SWAP_CELL, and writes the database to SWAP_OUT,
# which must lie outside the repository. Nets keep their names, so the
# layout's extracted parasitics still apply. The new master keeps the old
# location and may overlap its neighbours: the copy is for timing alone.

source [file join [file dirname [info script]] .. flow common.tcl]

proc stop {message} {
  puts "SWAP FAIL: $message"
  exit 1
}

foreach name {SWAP_DB SWAP_GROUP SWAP_CELL SWAP_OUT} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
}
set out [file normalize $::env(SWAP_OUT)]
if {[string first "$ROOT/" $out] == 0} {
  stop "$out lies inside the repository"
}
if {![file exists $::env(SWAP_DB)]} {
  stop "no database $::env(SWAP_DB)"
}
read_db $::env(SWAP_DB)

# Own buffers of a schedule entry, by name
proc group_buffers {group} {
  global SKEW_SCHEDULE
  set entry [lsearch -inline -index 0 $SKEW_SCHEDULE $group]
  if {$entry eq ""} {
    stop "no schedule entry $group"
  }
  lassign $entry name clock kind patterns target
  array set buffers {}
  foreach iterm [schedule_pins $kind $patterns] {
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {[string match "sched_${name}_*" [$net getName]] && $driver ne "NULL"} {
      incr buffers([[$driver getInst] getName])
    }
  }
  return [lsort -stride 2 -index 0 [array get buffers]]
}

set buffers [group_buffers $::env(SWAP_GROUP)]
if {[llength $buffers] == 0} {
  stop "no own buffer of $::env(SWAP_GROUP)"
}
set chosen [lindex $buffers 0]
if {[info exists ::env(SWAP_BUFFER)]} {
  set chosen $::env(SWAP_BUFFER)
}
if {![dict exists $buffers $chosen]} {
  stop "$chosen is not an own buffer of $::env(SWAP_GROUP)"
}

# Swap and save
set inst [[block] findInst $chosen]
set old [[$inst getMaster] getName]
set master [[ord::get_db] findMaster $::env(SWAP_CELL)]
if {$master eq "NULL"} {
  stop "no master $::env(SWAP_CELL) in the database"
}
if {![$inst swapMaster $master]} {
  stop "$chosen ($old) cannot take $::env(SWAP_CELL)"
}
puts "SWAP $::env(SWAP_GROUP) buffer $chosen, [dict get $buffers $chosen] pins: $old to $::env(SWAP_CELL)"
write_db $out
puts "SWAP written $out"
exit 0
