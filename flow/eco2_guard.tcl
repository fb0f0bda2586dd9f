# ==========================================================================
# eco2_guard.tcl : ECO 2 on the spare cells, metal only
# ==========================================================================
# Reads release 2.1's routed database (build/pnr/13_eco.odb, its SPEFs and
# scan chain list) and the patch that scripts/eco_spares.py wrote
# (ECO_PATCH). Writes into PNR_OUT: eco2.odb/.def, final.def, final.v,
# final.gds, each corner's SPEF, eco2.slack.rpt, eco2.hold_cells.txt
# (empty: the ECO adds no cell), eco2.cells.txt and scan_chains.txt with
# the new flop stitched in.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set START_DIR  $ROOT/build/pnr
set START      13_eco
set PATCH_FILE $::env(ECO_PATCH)
file mkdir $OUT

# ==========================================================================
# Start database
# ==========================================================================
set STAGE_START [clock seconds]
set_thread_count $THREADS
read_corner_libraries
read_db $START_DIR/$START.odb
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_corner_rc
set_signal_layers
dict for {corner rules} $CORNER_RULES {
  read_spef -corner $corner $START_DIR/$START.$corner.spef
}

source $PATCH_FILE
set before [cell_states]
set ECO_TOP_LAYER   met3
set ECO_ROUTE_CALLS 3
set_routing_layers -signal $SIGNAL_BOTTOM-$ECO_TOP_LAYER
global_route -start_incremental

# ==========================================================================
# Spare cells out of their ties
# ==========================================================================
# A spare is free while every input is on its cluster's tie nets and its
# output is open. Its inputs leave the ties; the tie nets lose only pins.
# Nets whose pins the patch changes: the only ones the router may touch
array set touched {}

proc touch {net} {
  global touched
  if {$net ne "NULL" && ![$net isSpecial]} {
    set touched([$net getName]) $net
  }
}

proc take_spare {name} {
  global SPARE_PREFIX
  set inst [find_instance $name]
  if {![string match $SPARE_PREFIX* $name]} {
    error "$name is no spare cell"
  }
  set stem [regsub {_[a-z0-9]+$} $name {}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      error "spare $name is in use: its output drives [$net getName]"
    }
    if {[$net getName] ni [list ${stem}_lo ${stem}_hi]} {
      error "spare $name is in use: [$iterm getMTerm] is on [$net getName]"
    }
    $net setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      touch $net
      $iterm disconnect
    }
  }
  return $inst
}

# A pin on a net with wire on met4 joins it only after the first routing
# pass (connect_deferred): the incremental global route removes the wires
# of a net whose pins change, and met4 must keep its wires.
set deferred {}

proc connect_deferred {} {
  global deferred
  foreach entry $deferred {
    lassign $entry inst pin net_name
    [$inst findITerm $pin] connect [find_net $net_name]
  }
}

proc connect_pins {inst pins} {
  global ECO_HELD_BRANCHES deferred
  foreach {pin net_name} $pins {
    if {$net_name in $ECO_HELD_BRANCHES} {
      lappend deferred [list $inst $pin $net_name]
      continue
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[[$inst getMaster] getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect [find_net $net_name]
    touch [find_net $net_name]
  }
}

foreach name $ECO_NETS {
  odb::dbNet_create [block] $name
}

set used {}
foreach entry $ECO_SPARE_GATES {
  lassign $entry name output net_name pins
  set inst [take_spare $name]
  connect_pins $inst $pins
  connect_pins $inst [list $output $net_name]
  lappend used $name
}

foreach entry $ECO_RECONNECT {
  lassign $entry name pin net_name
  set iterm [[find_instance $name] findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  touch [find_net $net_name]
}

# ==========================================================================
# The new flop: data, reset, clock leaf of its unit, scan chain
# ==========================================================================
# The clock comes from the ungated mclk leaf nearest the flop among those
# that clock a register of the flop's own unit (the register file), off
# the skew schedule's nets; the leaf's own sinks stand near the domain's
# mean there, as the clock report measured them.
proc unit_leaf {inst register} {
  set unit [lindex [split $register .] 0]
  array set scheduled {}
  foreach name [scheduled_nets] {
    set scheduled($name) 1
  }
  lassign [$inst getLocation] fx fy
  set best NULL
  set best_distance 0
  foreach other [[block] getInsts] {
    if {![string match $unit.* [$other getName]] || ![is_flop $other]} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || [info exists scheduled([$net getName])] || ![ungated_leaf $net mclk]} {
      continue
    }
    lassign [[[net_driver $net] getInst] getLocation] dx dy
    set distance [expr {abs($dx - $fx) + abs($dy - $fy)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no ungated mclk leaf clocks a register of $unit"
  }
  puts [format "ECO clock %s leaf %s, driver %.0f um away" [$inst getName] [$best getName] \
          [microns $best_distance]]
  return $best
}

foreach entry $ECO_SPARE_FLOPS {
  lassign $entry name register output net_name pins
  set inst [take_spare $name]
  connect_pins $inst $pins
  connect_pins $inst [list $output $net_name]
  set leaf [unit_leaf $inst $register]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  lappend used $name
  puts "ECO flop $name holds $register"
}

# Scan: each new flop goes ahead of the chain flop that the patch names,
# on the scan-enable net of the flop before it
set chains [read_chains $START_DIR/scan_chains.txt]
foreach entry $ECO_CHAIN_PLACES {
  lassign $entry name index previous following
  set inst [find_instance $name]
  set before_inst [find_instance $previous]
  set after_inst [find_instance $following]
  set scan_in [[$after_inst findITerm SCD] getNet]
  touch $scan_in
  [$after_inst findITerm SCD] disconnect
  [$after_inst findITerm SCD] connect [[$inst findITerm Q] getNet]
  [$inst findITerm SCD] connect $scan_in
  [$inst findITerm SCE] connect [[$before_inst findITerm SCE] getNet]
  touch [[$before_inst findITerm SCE] getNet]
  set chain [lindex $chains $index]
  set flops [lindex $chain 3]
  set position [lsearch -exact $flops $previous]
  if {$position < 0 || [lindex $flops [expr {$position + 1}]] ne $following} {
    error "$previous and $following do not follow each other in chain $index"
  }
  lset chains $index 3 [linsert $flops [expr {$position + 1}] $name]
  puts "ECO scan $name in chain $index after $previous"
}
write_chains $OUT/scan_chains.txt $chains
puts "ECO spare cells used [llength $used]"

# ==========================================================================
# Route the changed nets on met1 to met3
# ==========================================================================
# Nets that only gain pins keep their wires and get a branch; nets that
# lose pins are routed again by the incremental global route. Every net with wire on met4 or via3 (ECO_HELD_NETS) is held (dont_touch,
# wires fixed), so that the detailed router neither routes it anew nor
# moves its wires, and the router's top layer is met3: the changed nets
# without such wire are routed on met1 to met3 alone. Nets on met1 to
# met3 alone may be moved to make way for them, and count as routed again.
# A changed net with wire on met4 only gains a branch (ECO_HELD_BRANCHES);
# a second pass adds the branches, with every other net held and met4 in
# the router's range, so that such a net keeps its wires.
proc hold_nets {names} {
  global fixed untouchable
  foreach name $names {
    set net [find_net $name]
    if {[$net getWireType] eq "ROUTED"} {
      $net setWireType FIXED
      lappend fixed $net
    }
    if {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend untouchable $net
    }
  }
}

proc release_nets {} {
  global fixed untouchable
  foreach net $fixed {
    $net setWireType ROUTED
  }
  foreach net $untouchable {
    $net setDoNotTouch 0
  }
  set fixed {}
  set untouchable {}
}

proc route_pass {top report} {
  global OUT SIGNAL_BOTTOM ROUTE_END_ITERATION ECO_ROUTE_CALLS
  for {set call 1} {$call <= $ECO_ROUTE_CALLS} {incr call} {
    detailed_route -output_drc $report \
      -bottom_routing_layer $SIGNAL_BOTTOM -top_routing_layer $top \
      -droute_end_iter $ROUTE_END_ITERATION -skip_antennas -verbose 0
    if {[file size $report] == 0} {
      return
    }
  }
  error "the changed nets do not route up to $top: see $report"
}

set fixed {}
set untouchable {}
foreach name $ECO_HELD_NETS {
  if {[info exists touched($name)] && $name ni $ECO_HELD_BRANCHES} {
    error "changed net $name has wire on met4 or via3"
  }
}
hold_nets $ECO_HELD_NETS
puts "ECO nets changed [array size touched], held [llength $fixed], branches [llength $ECO_HELD_BRANCHES]"
global_route -end_incremental
route_pass $ECO_TOP_LAYER $OUT/eco2.drc.rpt
release_nets

if {[llength $ECO_HELD_BRANCHES] > 0} {
  set others {}
  foreach net [[block] getNets] {
    if {![$net isSpecial] && [$net getName] ni $ECO_HELD_BRANCHES} {
      lappend others [$net getName]
    }
  }
  hold_nets $others
  foreach name $ECO_HELD_BRANCHES {
    [find_net $name] setDoNotTouch 0
  }
  connect_deferred
  route_pass $SIGNAL_TOP $OUT/eco2.branch.drc.rpt
  release_nets
}
set_signal_layers
global_connect
check_placement
check_antennas -verbose > $OUT/eco2.antenna.rpt

# ==========================================================================
# Checks and views
# ==========================================================================
# Every spare used lost its ties, and no other cell changed
foreach name $used {
  foreach iterm [[find_instance $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match ${SPARE_PREFIX}*_lo [$net getName]]} {
      error "spare $name keeps [$iterm getMTerm] on its tie"
    }
  }
}
write_cell_changes $OUT/eco2.cells.txt $before
if {[file size $OUT/eco2.cells.txt] > 0} {
  error "the ECO changed cells: see $OUT/eco2.cells.txt"
}
close [open $OUT/eco2.hold_cells.txt w]

save_stage eco2
write_final_views
extract_corners eco2
report_corner_slacks eco2
report_checks -path_delay max -corner ss -through [get_pins -of_objects [get_cells $used]] \
  -group_path_count 5 -fields {slew cap} -digits 3 > $OUT/eco2.patch_paths.rpt
report_checks -path_delay min -corner ff -through [get_pins -of_objects [get_cells $used]] \
  -group_path_count 5 -fields {slew cap} -digits 3 >> $OUT/eco2.patch_paths.rpt
