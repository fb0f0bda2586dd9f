# ==========================================================================
# 5_scan_stitch.tcl : scan chains stitched by location, per clock domain
# ==========================================================================
# Reads 4_place_global.odb. Writes 5_scan_stitch.odb/.def/.v and
# scan_chains.txt, the shift order of every chain for the chain-flush test.
# A flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters and clock gates. Each domain's flops are put in
# a serpentine order over horizontal stripes and cut into equal chains.

source [file join [file dirname [info script]] common.tcl]
open_stage 4_place_global

# ==========================================================================
# Scan flops by domain
# ==========================================================================
proc scan_flops {} {
  set flops {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# Clock pin, root and capture edge of one flop
proc flop_domain {inst} {
  set pin [$inst findITerm CLK]
  set falling 0
  if {$pin eq "NULL"} {
    set pin [$inst findITerm CLK_N]
    set falling 1
  }
  set root [clock_root $pin]
  if {[llength $root] == 0} {
    error "clock of [$inst getName] traces to no clock port"
  }
  lassign $root port inverted
  return [list $port [expr {$falling ^ $inverted}]]
}

array set domain_flops {}
array set falling_edge {}
foreach inst [scan_flops] {
  lassign [flop_domain $inst] port falling
  lappend domain_flops($port) $inst
  set falling_edge([$inst getName]) $falling
}

set chain_total 0
foreach entry $SCAN_DOMAINS {
  lassign $entry port count
  incr chain_total $count
  if {![info exists domain_flops($port)]} {
    error "no scan flop in domain $port"
  }
}
foreach port [array names domain_flops] {
  if {[lsearch -index 0 $SCAN_DOMAINS $port] < 0} {
    error "[llength $domain_flops($port)] scan flops on $port, which has no chain"
  }
}

# ==========================================================================
# Order and cut
# ==========================================================================
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine key: stripe from the south, x rising in even stripes
proc serpentine_key {inst} {
  global SCAN_ORDER_TILE
  lassign [centre $inst] x y
  set stripe [expr {int($y / [dbu $SCAN_ORDER_TILE])}]
  if {$stripe % 2 == 1} {
    set x [expr {-$x}]
  }
  return [list $stripe $x]
}

proc serpentine_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [serpentine_key $inst] stripe x
    lappend keyed [list $stripe $x $inst]
  }
  # lsort is a merge sort, so the second sort keeps x order within a stripe
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  set order {}
  foreach item $sorted {
    lappend order [lindex $item 2]
  }
  return $order
}

# Equal cuts: lengths differ by one at most
proc cut_chains {order count} {
  set length [llength $order]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $length / $count}]
    set last  [expr {($k + 1) * $length / $count - 1}]
    lappend chains [lrange $order $first $last]
  }
  return $chains
}

# Falling-edge flops shift first, so that no flop is passed in one cycle
proc edge_order {chain} {
  global falling_edge
  set falling {}
  set rising {}
  foreach inst $chain {
    if {$falling_edge([$inst getName])} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  return [concat $falling $rising]
}

proc first_stage {inst} {
  global SYNC_FIRST_STAGE
  return [matches_any [string map {\\ {}} [$inst getName]] $SYNC_FIRST_STAGE]
}

# A synchroniser's first stage never drives a scan output: move the last
# other flop to the end of the chain
proc safe_end {chain} {
  global SYNC_FIRST_STAGE
  set last [lindex $chain end]
  if {![first_stage $last]} {
    return $chain
  }
  for {set i [expr {[llength $chain] - 2}]} {$i >= 0} {incr i -1} {
    set inst [lindex $chain $i]
    if {![first_stage $inst]} {
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  error "chain holds synchroniser first stages only"
}

# ==========================================================================
# Stitch
# ==========================================================================
proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_q"]
    $q connect $net
  }
  return $net
}

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# The scan output port gets a net of its own, driven by a buffer at the
# chain's last flop. A tie cell that held the port low alone is removed; a
# net that the port shares with other loads keeps its driver.
proc drive_scan_out {name source_net near} {
  global SCAN_OUT_BUFFER
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    set shared [expr {[llength [$net getBTerms]] > 1}]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set shared 1
      }
    }
    if {$shared} {
      $bterm disconnect
      set net NULL
    } else {
      foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        remove_if_idle $tie
      }
    }
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "${name}_scan"]
    $bterm connect $net
  }
  set master [[ord::get_db] findMaster $SCAN_OUT_BUFFER]
  set buffer [odb::dbInst_create [block] $master "scan_out_buffer_[string map {[ _ ] {}} $name]"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm X] connect $net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc remove_if_idle {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return
    }
  }
  odb::dbInst_destroy $inst
}

# The scan input port drives a buffer at the chain's first flop, so that
# no port meets logic directly
proc scan_in_net {name near} {
  global SCAN_OUT_BUFFER
  set master [[ord::get_db] findMaster $SCAN_OUT_BUFFER]
  set buffer [odb::dbInst_create [block] $master "scan_in_buffer_[string map {[ _ ] {}} $name]"]
  set net [odb::dbNet_create [block] "${name}_scan"]
  [$buffer findITerm A] connect [port_net $name]
  [$buffer findITerm X] connect $net
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

proc stitch {chain index} {
  global SCAN_IN SCAN_OUT SCAN_ENABLE
  set enable [port_net $SCAN_ENABLE]
  set previous [scan_in_net "$SCAN_IN\[$index\]" [lindex $chain 0]]
  foreach inst $chain {
    connect_pin $inst SCD $previous
    connect_pin $inst SCE $enable
    set previous [output_net $inst]
  }
  drive_scan_out "$SCAN_OUT\[$index\]" $previous [lindex $chain end]
}

# Chains run from the end nearer the scan input pins, or, where
# SCAN_END_AT_OUTPUT is set, end at the end nearer the scan output pins
proc nearer_first {chain pin_name} {
  set bterm [[block] findBTerm $pin_name]
  set box [$bterm getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [centre [lindex $chain 0]] x0 y0
  lassign [centre [lindex $chain end]] x1 y1
  set head [expr {abs($x0 - $px) + abs($y0 - $py)}]
  set tail [expr {abs($x1 - $px) + abs($y1 - $py)}]
  if {$tail < $head} {
    return [lreverse $chain]
  }
  return $chain
}

set list_file [open $OUT/scan_chains.txt w]
puts $list_file "# scan chains: shift order from scan input to scan output"
set index 0
foreach entry $SCAN_DOMAINS {
  lassign $entry port count
  set order [serpentine_order $domain_flops($port)]
  foreach chain [cut_chains $order $count] {
    if {$SCAN_END_AT_OUTPUT} {
      set chain [lreverse [nearer_first $chain "$SCAN_OUT\[$index\]"]]
    } else {
      set chain [nearer_first $chain "$SCAN_IN\[$index\]"]
    }
    set chain [safe_end [edge_order $chain]]
    stitch $chain $index
    set line [format "chain %d domain %s in %s\[%d\] out %s\[%d\] length %d" \
                $index $port $SCAN_IN $index $SCAN_OUT $index [llength $chain]]
    puts "SCAN $line"
    puts $list_file $line
    foreach inst $chain {
      puts $list_file "  [string map {\\ {}} [$inst getName]]"
    }
    incr index
  }
}
close $list_file
if {$index != $chain_total} {
  error "stitched $index chains, expected $chain_total"
}

# ==========================================================================
# Clock gates
# ==========================================================================
# Synthesis ties the test enable of the gates it infers low. In shift every
# gate must pass the clock, so each tied SCE joins scan_en.
proc tied_low {net} {
  global TIE_CELL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [expr {[[[$iterm getInst] getMaster] getName] eq $TIE_CELL
                    && [[$iterm getMTerm] getName] eq "LO"}]
    }
  }
  return 0
}

proc join_gate_enables {} {
  global CLOCK_GATE_CELLS SCAN_ENABLE
  set enable [port_net $SCAN_ENABLE]
  set joined 0
  foreach inst [[block] getInsts] {
    if {![matches_any [[$inst getMaster] getName] $CLOCK_GATE_CELLS]} {
      continue
    }
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] eq $enable} {
      continue
    }
    set net [$pin getNet]
    if {$net ne "NULL" && ![tied_low $net]} {
      error "clock gate [$inst getName]: SCE on [$net getName], neither tied low nor $SCAN_ENABLE"
    }
    connect_pin $inst SCE $enable
    incr joined
  }
  puts "SCAN clock gates joined to $SCAN_ENABLE: $joined"
}

join_gate_enables

global_connect
write_verilog $OUT/5_scan_stitch.v
save_stage 5_scan_stitch
