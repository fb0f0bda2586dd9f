# ==========================================================================
# gray_spread.tcl : arrival spread of the count Gray buses
# ==========================================================================
# Reads SPREAD_DB with the SPEF of each corner (SPREAD_SPEF_STEM.ss.spef,
# .ff.spef) and gives, for each of the register block's count
# synchronisers, the spread of the data arrivals at its first stage: the
# late arrivals (ss) and the early ones (ff). A count clear reaches the
# read flag only if every bit lands in one mclk capture, so the spread must
# stay under SPREAD_LIMIT (ns, 2.5 by default). Exits 1 above it.

source [file join [file dirname [info script]] .. flow common.tcl]

set limit 2.5
if {[info exists ::env(SPREAD_LIMIT)]} { set limit $::env(SPREAD_LIMIT) }

read_corner_libraries
read_db $::env(SPREAD_DB)
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_corner_rc
dict for {corner rules} $CORNER_RULES {
  read_spef -corner $corner $::env(SPREAD_SPEF_STEM).$corner.spef
}

set failed 0
foreach sync {u_regs.u_sync_drops u_regs.u_sync_refused} {
  set late {}
  set early {}
  foreach inst [[block] getInsts] {
    if {![string match "$sync.sync_meta*" [$inst getName]]} {
      continue
    }
    set pin [get_pins [pin_name [$inst findITerm D]]]
    lappend late [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    lappend early [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  }
  if {[llength $late] != 16} {
    puts "FAIL $sync: [llength $late] first-stage flops found, 16 expected"
    set failed 1
    continue
  }
  set late [lsort -real $late]
  set early [lsort -real $early]
  foreach {corner values} [list ss $late ff $early] {
    set spread [expr {[lindex $values end] - [lindex $values 0]}]
    set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
      set failed 1
    }
    puts [format "%s spread %s %s %.3f ns, arrivals %.3f to %.3f ns (at most %.2f)" \
            $verdict $corner $sync $spread [lindex $values 0] [lindex $values end] $limit]
  }
}
puts [expr {$failed ? "GRAY SPREAD FAIL" : "GRAY SPREAD PASS"}]
exit $failed
